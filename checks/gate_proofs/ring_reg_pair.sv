// ---------------------------------------------------------------------------
// ring_reg_pair.sv : ring stage and register file beside their copy
// ---------------------------------------------------------------------------
module ring_reg_pair
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
#(
  // Path of the gate held open, which selects the relations of its proof
  parameter string OPEN_GATE = ""
) (
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                       step,

  input  logic                       clk,
  input  logic                       rst_pad_n,
  input  logic                       ring_toggle,
  input  logic                       ring_din,
  input  logic                       ring_load,

  input  logic [2:0]                 engine_state,
  input  logic                       clear_done,
  input  logic [31:0]                drop_count,
  input  logic [31:0]                sample_count,
  input  logic [31:0]                frame_count,
  input  logic [NUM_CH-1:0]          dump_pending,
  input  logic [NUM_CH-1:0]          armed,

  input  logic [1:0]                 slot,
  input  logic                       lane_clk_en,
  input  logic [NUM_LANES-1:0][31:0] now_carr_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_state,
  input  logic [NUM_LANES-1:0][31:0] sh_rdata
);

  // ---------------------------------------------------------------------------
  // Outputs of both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [47:0] ring_response;
    logic        ring_acknowledge;
    logic        run;
    logic        dump_en;
    logic [31:0] int_len;
    logic        engine_reset;
    logic        sample_reset;
    logic        lane_request;
    logic [3:0]  sh_we;
    logic [1:0]  sh_ch;
    logic [2:0]  sh_sel;
    logic [31:0] sh_wdata;
    logic [15:0] load_now;
    logic [15:0] load_steps;
    logic [15:0] load_epoch_arm;
    logic [15:0] load_cancel;
  } unit_outputs_t;

  unit_outputs_t design_out;
  unit_outputs_t open_out;

  // ---------------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------------

  // One solver step is half a clk period (4.167 ns). ring_clk runs at 10 MHz
  // or slower (section 6), so it keeps each level for at least six clk
  // periods, 12 steps. It changes where ring_toggle allows, at any phase
  // against clk.
  localparam int RING_HALF_STEPS = 12;

  logic       ring_clk = 1'b0;
  logic [3:0] ring_steps = '0;

  always_ff @(posedge step) begin
    if (ring_toggle && (ring_steps >= 4'(RING_HALF_STEPS - 1))) begin
      ring_clk   <= !ring_clk;
      ring_steps <= '0;
    end else if (ring_steps != '1) begin
      ring_steps <= ring_steps + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets, as sqm_core derives them
  // ---------------------------------------------------------------------------

  logic rst_clk_n;
  logic rst_ring_n;
  logic engine_rst_in_n;
  logic rst_engine_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_clk_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_ring_n)
  );

  // The engine reset follows the design copy's SOFT_RESET.ENGINE, which the
  // claim holds equal in both copies
  assign engine_rst_in_n = rst_clk_n && !design_out.engine_reset;

  reset_sync u_rst_engine (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_engine_n)
  );

  // ---------------------------------------------------------------------------
  // Ring stages, one for each copy
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                       dout;
    logic [RING_FRAME_BITS-1:0] command;
    logic                       request;
    logic                       holding;
  } ring_side_t;

  ring_side_t design_ring;
  ring_side_t open_ring;

  ring_stage u_design_ring (
    .ring_clk    (ring_clk),
    .rst_n       (rst_ring_n),
    .ring_din    (ring_din),
    .ring_load   (ring_load),
    .ring_dout   (design_ring.dout),
    .command     (design_ring.command),
    .request     (design_ring.request),
    .holding     (design_ring.holding),
    .response    (design_out.ring_response),
    .acknowledge (design_out.ring_acknowledge)
  );

  ring_stage u_open_ring (
    .ring_clk    (ring_clk),
    .rst_n       (rst_ring_n),
    .ring_din    (ring_din),
    .ring_load   (ring_load),
    .ring_dout   (open_ring.dout),
    .command     (open_ring.command),
    .request     (open_ring.request),
    .holding     (open_ring.holding),
    .response    (open_out.ring_response),
    .acknowledge (open_out.ring_acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  reg_file u_design (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .engine_rst_n     (rst_engine_n),
    .scan_en          (1'b0),
    .ring_command     (design_ring.command),
    .ring_request     (design_ring.request),
    .ring_load        (ring_load),
    .ring_holding     (design_ring.holding),
    .ring_response    (design_out.ring_response),
    .ring_acknowledge (design_out.ring_acknowledge),
    .run              (design_out.run),
    .dump_en          (design_out.dump_en),
    .int_len          (design_out.int_len),
    .engine_reset     (design_out.engine_reset),
    .sample_reset     (design_out.sample_reset),
    .engine_state     (engine_state),
    .clear_done       (clear_done),
    .drop_count       (drop_count),
    .sample_count     (sample_count),
    .frame_count      (frame_count),
    .dump_pending     (dump_pending),
    .armed            (armed),
    .slot             (slot),
    .lane_clk_en      (lane_clk_en),
    .lane_request     (design_out.lane_request),
    .now_carr_phase   (now_carr_phase),
    .now_code_phase   (now_code_phase),
    .now_code_state   (now_code_state),
    .sh_we            (design_out.sh_we),
    .sh_ch            (design_out.sh_ch),
    .sh_sel           (design_out.sh_sel),
    .sh_wdata         (design_out.sh_wdata),
    .sh_rdata         (sh_rdata),
    .load_now         (design_out.load_now),
    .load_steps       (design_out.load_steps),
    .load_epoch_arm   (design_out.load_epoch_arm),
    .load_cancel      (design_out.load_cancel)
  );

  reg_file u_open (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .engine_rst_n     (rst_engine_n),
    .scan_en          (1'b0),
    .ring_command     (open_ring.command),
    .ring_request     (open_ring.request),
    .ring_load        (ring_load),
    .ring_holding     (open_ring.holding),
    .ring_response    (open_out.ring_response),
    .ring_acknowledge (open_out.ring_acknowledge),
    .run              (open_out.run),
    .dump_en          (open_out.dump_en),
    .int_len          (open_out.int_len),
    .engine_reset     (open_out.engine_reset),
    .sample_reset     (open_out.sample_reset),
    .engine_state     (engine_state),
    .clear_done       (clear_done),
    .drop_count       (drop_count),
    .sample_count     (sample_count),
    .frame_count      (frame_count),
    .dump_pending     (dump_pending),
    .armed            (armed),
    .slot             (slot),
    .lane_clk_en      (lane_clk_en),
    .lane_request     (open_out.lane_request),
    .now_carr_phase   (now_carr_phase),
    .now_code_phase   (now_code_phase),
    .now_code_state   (now_code_state),
    .sh_we            (open_out.sh_we),
    .sh_ch            (open_out.sh_ch),
    .sh_sel           (open_out.sh_sel),
    .sh_wdata         (open_out.sh_wdata),
    .sh_rdata         (sh_rdata),
    .load_now         (open_out.load_now),
    .load_steps       (open_out.load_steps),
    .load_epoch_arm   (open_out.load_epoch_arm),
    .load_cancel      (open_out.load_cancel)
  );
  // ---------------------------------------------------------------------------
  // Ring load, reset and claim
  // ---------------------------------------------------------------------------

  // The host keeps ring_load high for at least six ring_clk cycles (section
  // 4.2), so it falls only after the sixth rising edge that finds it high.
  logic       ring_clk_before;
  logic       ring_load_before;
  logic [2:0] load_edges;

  always_ff @(posedge step) begin
    ring_clk_before  <= ring_clk;
    ring_load_before <= ring_load;
    if (!ring_load) begin
      load_edges <= '0;
    end else if (ring_clk && !ring_clk_before && (load_edges != '1)) begin
      load_edges <= load_edges + 1'b1;
    end
  end

  // One solver step is half a clk period, so clk changes in every step
  // (section 6). Both copies are in functional mode, with scan_en at 0
  // (section 6.1).
  // Every register and gate latch starts at any value, but the shift stage,
  // which has no reset, starts alike in both copies, because they stand for
  // one chip. The pad reset is low in the first step and free after it.
  // ring_response is read only by the stage, which loads it when the
  // acknowledge of a new request is seen, so the stages are compared
  // instead. sh_wdata is compared while an sh_we bit is set, as in
  // reg_file_pair, and every other output in every cycle.
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  unit_outputs_t design_seen;
  unit_outputs_t open_seen;

  always_comb begin
    design_seen               = design_out;
    open_seen                 = open_out;
    design_seen.ring_response = '0;
    open_seen.ring_response   = '0;
    if (design_out.sh_we == '0) begin
      design_seen.sh_wdata = '0;
      open_seen.sh_wdata   = '0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_pad_n);
      assume (u_design_ring.stage == u_open_ring.stage);
      assume (!ring_load);
    end
    if (started) begin
      assume (clk != clk_before);
      if (ring_load_before && !ring_load) begin
        assume (load_edges >= 3'd6);
      end
    end
    assert ((design_ring == open_ring) && (design_seen == open_seen));
  end

endmodule
