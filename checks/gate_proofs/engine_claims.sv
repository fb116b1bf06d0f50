// ---------------------------------------------------------------------------
// engine_claims.sv : engine control facts that the lane pair assumes
// ---------------------------------------------------------------------------
module engine_claims
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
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

  logic lane_clk_en;
  logic ext_en;

  engine_ctrl u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (),
    .run             (run),
    .int_len         (int_len),
    .slot            (),
    .smp_valid       (),
    .smp_i           (),
    .smp_q           (),
    .smp_tag         (),
    .smp_mark        (),
    .smp_offset      (),
    .smp_accum       (),
    .lane_clk_en     (lane_clk_en),
    .lane_busy       (lane_busy),
    .lane_request    (lane_request),
    .ext_en          (ext_en),
    .ext_rd_en       (),
    .ext_rd_addr     (),
    .ext_wr_en       (),
    .ext_wr_addr     (),
    .frame_start     (),
    .frame_done      (frame_done),
    .readout_rd_en   (readout_rd_en),
    .readout_rd_lane (readout_rd_lane),
    .readout_rd_addr (readout_rd_addr),
    .readout_wr_en   (readout_wr_en),
    .readout_wr_lane (readout_wr_lane),
    .readout_wr_addr (readout_wr_addr),
    .state           (),
    .clear_done      (),
    .drop_count      (),
    .sample_count    (),
    .frame_count     ()
  );

  // ---------------------------------------------------------------------------
  // Reset and claim
  // ---------------------------------------------------------------------------

  // As in the pairs, rst_n is low in the first step and free after it, clk
  // changes in every step, and scan_en is 0. The memory accesses of the
  // clear pass and the readout come only with the lane gates open, since
  // CLEAR, DRAIN and READOUT keep the enable at 1 (section 6.1).
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  // CLEAR and READOUT, whose ext_en outlasts them by a cycle, are held with
  // the claim, so that it is inductive
  logic open_states;

  assign open_states = (u_engine.state == STATUS_STATE_CLEAR) || (u_engine.state == STATUS_STATE_READOUT);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      assume (clk != clk_before);
      assert ((!ext_en || lane_clk_en) && (!open_states || lane_clk_en));
    end
  end

endmodule
