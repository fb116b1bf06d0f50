// ---------------------------------------------------------------------------
// engine_ctrl_pair.sv : engine control beside its copy with one gate open
// ---------------------------------------------------------------------------
module engine_ctrl_pair
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
#(
  // Path of the gate held open, which selects the relations of its proof
  parameter string OPEN_GATE = ""
) (
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                   step,

  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FIFO_WORD_W-1:0] fifo_sample,
  input  logic                   fifo_empty,
  input  logic                   run,
  input  logic [31:0]            int_len,
  input  logic [NUM_LANES-1:0]   lane_busy,
  input  logic                   lane_request,

  input  logic                   frame_done,
  input  logic                   readout_rd_en,
  input  logic [LANE_W-1:0]      readout_rd_lane,
  input  logic [HIST_ADDR_W-1:0] readout_rd_addr,
  input  logic                   readout_wr_en,
  input  logic [LANE_W-1:0]      readout_wr_lane,
  input  logic [HIST_ADDR_W-1:0] readout_wr_addr
);

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                   fifo_pop;
    logic [1:0]             slot;
    logic                   smp_valid;
    logic [7:0]             smp_i;
    logic [7:0]             smp_q;
    logic [1:0]             smp_tag;
    logic                   smp_mark;
    logic [1:0]             smp_offset;
    logic                   smp_accum;
    logic                   lane_clk_en;
    logic                   ext_en;
    logic [NUM_LANES-1:0]   ext_rd_en;
    logic [HIST_ADDR_W-1:0] ext_rd_addr;
    logic [NUM_LANES-1:0]   ext_wr_en;
    logic [HIST_ADDR_W-1:0] ext_wr_addr;
    logic                   frame_start;
    logic [2:0]             state;
    logic                   clear_done;
    logic [31:0]            drop_count;
    logic [31:0]            sample_count;
    logic [31:0]            frame_count;
  } unit_outputs_t;

  unit_outputs_t design_out;
  unit_outputs_t open_out;

  engine_ctrl u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (design_out.fifo_pop),
    .run             (run),
    .int_len         (int_len),
    .slot            (design_out.slot),
    .smp_valid       (design_out.smp_valid),
    .smp_i           (design_out.smp_i),
    .smp_q           (design_out.smp_q),
    .smp_tag         (design_out.smp_tag),
    .smp_mark        (design_out.smp_mark),
    .smp_offset      (design_out.smp_offset),
    .smp_accum       (design_out.smp_accum),
    .lane_clk_en     (design_out.lane_clk_en),
    .lane_busy       (lane_busy),
    .lane_request    (lane_request),
    .ext_en          (design_out.ext_en),
    .ext_rd_en       (design_out.ext_rd_en),
    .ext_rd_addr     (design_out.ext_rd_addr),
    .ext_wr_en       (design_out.ext_wr_en),
    .ext_wr_addr     (design_out.ext_wr_addr),
    .frame_start     (design_out.frame_start),
    .frame_done      (frame_done),
    .readout_rd_en   (readout_rd_en),
    .readout_rd_lane (readout_rd_lane),
    .readout_rd_addr (readout_rd_addr),
    .readout_wr_en   (readout_wr_en),
    .readout_wr_lane (readout_wr_lane),
    .readout_wr_addr (readout_wr_addr),
    .state           (design_out.state),
    .clear_done      (design_out.clear_done),
    .drop_count      (design_out.drop_count),
    .sample_count    (design_out.sample_count),
    .frame_count     (design_out.frame_count)
  );

  engine_ctrl u_open (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (open_out.fifo_pop),
    .run             (run),
    .int_len         (int_len),
    .slot            (open_out.slot),
    .smp_valid       (open_out.smp_valid),
    .smp_i           (open_out.smp_i),
    .smp_q           (open_out.smp_q),
    .smp_tag         (open_out.smp_tag),
    .smp_mark        (open_out.smp_mark),
    .smp_offset      (open_out.smp_offset),
    .smp_accum       (open_out.smp_accum),
    .lane_clk_en     (open_out.lane_clk_en),
    .lane_busy       (lane_busy),
    .lane_request    (lane_request),
    .ext_en          (open_out.ext_en),
    .ext_rd_en       (open_out.ext_rd_en),
    .ext_rd_addr     (open_out.ext_rd_addr),
    .ext_wr_en       (open_out.ext_wr_en),
    .ext_wr_addr     (open_out.ext_wr_addr),
    .frame_start     (open_out.frame_start),
    .frame_done      (frame_done),
    .readout_rd_en   (readout_rd_en),
    .readout_rd_lane (readout_rd_lane),
    .readout_rd_addr (readout_rd_addr),
    .readout_wr_en   (readout_wr_en),
    .readout_wr_lane (readout_wr_lane),
    .readout_wr_addr (readout_wr_addr),
    .state           (open_out.state),
    .clear_done      (open_out.clear_done),
    .drop_count      (open_out.drop_count),
    .sample_count    (open_out.sample_count),
    .frame_count     (open_out.frame_count)
  );

  // ---------------------------------------------------------------------------
  // Reset and claim
  // ---------------------------------------------------------------------------

  // One solver step is half a clk period, so clk changes in every step, and
  // every register of the unit runs on clk or a gated copy of it (section
  // 6). Both copies are in functional mode, with scan_en at 0 (section 6.1).
  // Every register and gate latch starts at any value. rst_n is low in the
  // first step and free after it, so later resets of any length are covered.
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  // The lanes take the memory addresses only while ext_en is 1 (section
  // 6.1), because hist_update selects them with ext_en. They are compared
  // in those cycles, and every other output in every cycle.
  unit_outputs_t design_seen;
  unit_outputs_t open_seen;

  always_comb begin
    design_seen = design_out;
    open_seen   = open_out;
    if (!design_out.ext_en) begin
      design_seen.ext_rd_addr = '0;
      design_seen.ext_wr_addr = '0;
      open_seen.ext_rd_addr   = '0;
      open_seen.ext_wr_addr   = '0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      assume (clk != clk_before);
    end
    assert (design_seen == open_seen);
  end

  // ---------------------------------------------------------------------------
  // Relations of the length gates
  // ---------------------------------------------------------------------------

  // The output claim alone is not inductive for these two gates, and pdr had
  // not closed it after ten minutes. The relations below are asserted with
  // it, so they are proved as well. Held open, the low step and high half
  // differ between pops and are read only at length_step, in the cycle after
  // a pop loads both copies alike.
  if (OPEN_GATE == "u_cg_length_low") begin : g_length_low
    always_comb begin
      if (started) begin
        assert (u_design.remaining == u_open.remaining);
        if (u_design.length_step) begin
          assert (u_design.remaining_low == u_open.remaining_low);
          assert (u_design.remaining_high == u_open.remaining_high);
        end
      end
    end
  end

  // Held open, the remaining length follows the low step and high half in
  // every cycle. Both copies agree in INTEGRATE, where the length is read,
  // except in the cycle of length_step, which never comes with a pop.
  if (OPEN_GATE == "u_cg_length") begin : g_length
    always_comb begin
      if (started && (u_design.state == STATUS_STATE_INTEGRATE)) begin
        assert (u_design.remaining_low == u_open.remaining_low);
        assert (u_design.remaining_high == u_open.remaining_high);
        if (!u_design.length_step) begin
          assert (u_design.remaining == u_open.remaining);
        end
      end
    end
  end

endmodule
