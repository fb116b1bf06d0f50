// ---------------------------------------------------------------------------
// reg_file_pair.sv : register file beside its copy with one gate open
// ---------------------------------------------------------------------------
module reg_file_pair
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
  input  logic                       rst_n,
  input  logic                       engine_rst_n,

  input  logic [RING_FRAME_BITS-1:0] ring_command,
  input  logic                       ring_request,
  input  logic                       ring_load,
  input  logic                       ring_holding,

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
  // Both copies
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

  reg_file u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .engine_rst_n     (engine_rst_n),
    .scan_en          (1'b0),
    .ring_command     (ring_command),
    .ring_request     (ring_request),
    .ring_load        (ring_load),
    .ring_holding     (ring_holding),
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
    .rst_n            (rst_n),
    .engine_rst_n     (engine_rst_n),
    .scan_en          (1'b0),
    .ring_command     (ring_command),
    .ring_request     (ring_request),
    .ring_load        (ring_load),
    .ring_holding     (ring_holding),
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
  // Resets and claim
  // ---------------------------------------------------------------------------

  // One solver step is half a clk period, so clk changes in every step, and
  // every register of the unit runs on clk or a gated copy of it (section
  // 6). Both copies are in functional mode, with scan_en at 0 (section 6.1).
  // Every register and gate latch starts at any value. Both resets are low in
  // the first step and free after it. rst_n is the clk reset of the pad, and
  // engine_rst_n the engine reset, whose input includes it (section 7.1), so
  // engine_rst_n is low whenever rst_n is.
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  // The lanes take the shadow write data only with their sh_we bit, so
  // sh_wdata is compared while a bit is set, and every other output in every
  // cycle.
  unit_outputs_t design_seen;
  unit_outputs_t open_seen;

  always_comb begin
    design_seen = design_out;
    open_seen   = open_out;
    if (design_out.sh_we == '0) begin
      design_seen.sh_wdata = '0;
      open_seen.sh_wdata   = '0;
    end
  end

  // Relations of a gate's proof, 1 where it has none
  logic relations_hold;

  always_comb begin
    if (!started) begin
      assume (!rst_n && !engine_rst_n);
    end
    if (!rst_n) begin
      assume (!engine_rst_n);
    end
    if (started) begin
      assume (clk != clk_before);
    end
    assert ((design_seen == open_seen) && (!started || relations_hold));
  end

  // ---------------------------------------------------------------------------
  // Relations of the decode gate
  // ---------------------------------------------------------------------------

  // The output claim alone is not inductive here, and pdr had not closed it
  // after ten minutes. Held open, the decode follows the held command in
  // every cycle, while the verdict and the read value also follow the
  // engine's status. The fields taken from the command agree from the
  // execute step to the next idle step, and the whole decode in the execute
  // step, the only step that reads the verdict and the value. Every other
  // register agrees in every cycle. Steps are numbered as in reg_file (IDLE
  // 0, DECODE 1, EXECUTE 2).
  if (OPEN_GATE == "u_cg_decode") begin : g_decode
    always_comb begin
      relations_hold = (u_design.step == u_open.step)
                    && (u_design.request_seen == u_open.request_seen)
                    && (u_design.command_seen == u_open.command_seen)
                    && (u_design.first_command == u_open.first_command)
                    && (u_design.shadow_wait == u_open.shadow_wait)
                    && (u_design.command == u_open.command)
                    && (u_design.shadow_value == u_open.shadow_value)
                    && (u_design.scratch == u_open.scratch)
                    && (u_design.engine_timer == u_open.engine_timer)
                    && (u_design.sample_timer == u_open.sample_timer)
                    && (u_design.held_now == u_open.held_now)
                    && (u_design.held_steps == u_open.held_steps)
                    && (u_design.held_arm == u_open.held_arm)
                    && (u_design.held_any == u_open.held_any)
                    && (u_design.load_any == u_open.load_any);
      if (u_design.step > 3'd1) begin
        relations_hold &= (u_design.decoded_channel == u_open.decoded_channel)
                       && (u_design.decoded_index == u_open.decoded_index)
                       && (u_design.decoded_global == u_open.decoded_global);
      end
      if (u_design.step == 3'd2) begin
        relations_hold &= (u_design.decoded_status == u_open.decoded_status)
                       && (u_design.decoded_write == u_open.decoded_write)
                       && (u_design.decoded_now == u_open.decoded_now)
                       && (u_design.decoded_shadow == u_open.decoded_shadow)
                       && (u_design.decoded_value == u_open.decoded_value);
      end
    end
  end else begin : g_no_relations
    assign relations_hold = 1'b1;
  end

endmodule
