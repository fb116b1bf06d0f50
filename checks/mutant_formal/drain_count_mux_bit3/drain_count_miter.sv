// ---------------------------------------------------------------------------
// drain_count_miter.sv : engine control beside its mutant
// ---------------------------------------------------------------------------
module drain_count_miter
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                   step,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  // Original and mutant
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

  unit_outputs_t original;
  unit_outputs_t mutant;

  engine_ctrl u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (original.fifo_pop),
    .run             (run),
    .int_len         (int_len),
    .slot            (original.slot),
    .smp_valid       (original.smp_valid),
    .smp_i           (original.smp_i),
    .smp_q           (original.smp_q),
    .smp_tag         (original.smp_tag),
    .smp_mark        (original.smp_mark),
    .smp_offset      (original.smp_offset),
    .smp_accum       (original.smp_accum),
    .lane_clk_en     (original.lane_clk_en),
    .lane_busy       (lane_busy),
    .lane_request    (lane_request),
    .ext_en          (original.ext_en),
    .ext_rd_en       (original.ext_rd_en),
    .ext_rd_addr     (original.ext_rd_addr),
    .ext_wr_en       (original.ext_wr_en),
    .ext_wr_addr     (original.ext_wr_addr),
    .frame_start     (original.frame_start),
    .frame_done      (frame_done),
    .readout_rd_en   (readout_rd_en),
    .readout_rd_lane (readout_rd_lane),
    .readout_rd_addr (readout_rd_addr),
    .readout_wr_en   (readout_wr_en),
    .readout_wr_lane (readout_wr_lane),
    .readout_wr_addr (readout_wr_addr),
    .state           (original.state),
    .clear_done      (original.clear_done),
    .drop_count      (original.drop_count),
    .sample_count    (original.sample_count),
    .frame_count     (original.frame_count)
  );

  engine_ctrl_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (mutant.fifo_pop),
    .run             (run),
    .int_len         (int_len),
    .slot            (mutant.slot),
    .smp_valid       (mutant.smp_valid),
    .smp_i           (mutant.smp_i),
    .smp_q           (mutant.smp_q),
    .smp_tag         (mutant.smp_tag),
    .smp_mark        (mutant.smp_mark),
    .smp_offset      (mutant.smp_offset),
    .smp_accum       (mutant.smp_accum),
    .lane_clk_en     (mutant.lane_clk_en),
    .lane_busy       (lane_busy),
    .lane_request    (lane_request),
    .ext_en          (mutant.ext_en),
    .ext_rd_en       (mutant.ext_rd_en),
    .ext_rd_addr     (mutant.ext_rd_addr),
    .ext_wr_en       (mutant.ext_wr_en),
    .ext_wr_addr     (mutant.ext_wr_addr),
    .frame_start     (mutant.frame_start),
    .frame_done      (frame_done),
    .readout_rd_en   (readout_rd_en),
    .readout_rd_lane (readout_rd_lane),
    .readout_rd_addr (readout_rd_addr),
    .readout_wr_en   (readout_wr_en),
    .readout_wr_lane (readout_wr_lane),
    .readout_wr_addr (readout_wr_addr),
    .state           (mutant.state),
    .clear_done      (mutant.clear_done),
    .drop_count      (mutant.drop_count),
    .sample_count    (mutant.sample_count),
    .frame_count     (mutant.frame_count)
  );

  // ---------------------------------------------------------------------------
  // Invariant
  // ---------------------------------------------------------------------------

  // The output claim alone is not inductive, and PDR had not closed it after
  // ten minutes. The relations below are asserted together with it, so they
  // are proved as well, and they make the claim inductive.
  logic [3:0] original_count;
  logic [3:0] mutant_count;
  logic       registers_equal;
  logic       counts_related;

  assign original_count = u_original.drain_count;
  assign mutant_count   = u_mutant.drain_count;

  // Internal registers other than the drain count
  assign registers_equal = (u_original.issued         == u_mutant.issued)
                        && (u_original.count_step     == u_mutant.count_step)
                        && (u_original.sample_low     == u_mutant.sample_low)
                        && (u_original.drop_low       == u_mutant.drop_low)
                        && (u_original.frame_step     == u_mutant.frame_step)
                        && (u_original.frame_low      == u_mutant.frame_low)
                        && (u_original.length_step    == u_mutant.length_step)
                        && (u_original.remaining_low  == u_mutant.remaining_low)
                        && (u_original.remaining_high == u_mutant.remaining_high)
                        && (u_original.remaining      == u_mutant.remaining)
                        && (u_original.clear_count    == u_mutant.clear_count)
                        && (u_original.tail_count     == u_mutant.tail_count)
                        && (u_original.busy_any       == u_mutant.busy_any);

  // A sample is issued only in slot 0, so INTEGRATE lasts a multiple of four
  // cycles and the mutant's count toggles with bit 0 of the slot. In DRAIN
  // the mutant's count is the original's with bit 3 flipped where bit 0 is 1.
  always_comb begin
    counts_related = (u_original.state <= STATUS_STATE_WAIT_EPOCH)
                  && (!u_original.issued || (u_original.slot == 2'd0));
    if (u_original.state == STATUS_STATE_INTEGRATE) begin
      counts_related = counts_related
                    && (original_count == 4'd15)
                    && (mutant_count == (u_original.slot[0] ? 4'd7 : 4'd15));
    end
    if (u_original.state == STATUS_STATE_DRAIN) begin
      counts_related = counts_related
                    && (mutant_count == (original_count ^ {original_count[0], 3'b000}));
    end
  end

  // ---------------------------------------------------------------------------
  // Power-up reset and the claim
  // ---------------------------------------------------------------------------

  // Every register and clock gate latch starts at any value, and rst_n is
  // low in the first step only. The outputs are compared in every step, the
  // reset step included, and the invariant from the first step after it.
  logic started = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert ((original == mutant) && (!started || (registers_equal && counts_related)));
  end

endmodule
