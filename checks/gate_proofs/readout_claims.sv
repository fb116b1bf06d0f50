// ---------------------------------------------------------------------------
// readout_claims.sv : frame reads end before a lane gate closes
// ---------------------------------------------------------------------------
module readout_claims
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                               step,

  input  logic                               clk,
  input  logic                               rst_pad_n,
  input  logic                               engine_reset,

  input  logic [FIFO_WORD_W-1:0]             fifo_sample,
  input  logic                               fifo_empty,
  input  logic                               run,
  input  logic [31:0]                        int_len,
  input  logic                               dump_en,
  input  logic [NUM_LANES-1:0]               lane_busy,
  input  logic                               lane_request,

  // Lane outputs other than the gather flag
  input  logic [NUM_LANES-1:0][31:0]         dump_i,
  input  logic [NUM_LANES-1:0][31:0]         dump_q,
  input  logic [NUM_CH-1:0]                  dump_pulse,
  input  logic [NUM_CH-1:0]                  sat_pulse,
  input  logic [NUM_LANES-1:0]               update,
  input  logic [NUM_LANES-1:0][HIST_ADDR_W-1:0] update_addr,
  input  logic [NUM_LANES-1:0][1:0]          update_slot,
  input  logic [NUM_LANES-1:0]               update_negate,
  input  logic [NUM_LANES-1:0][11:0]         wiped_i,
  input  logic [NUM_LANES-1:0][11:0]         wiped_q,
  input  logic [NUM_LANES-1:0][31:0]         rd_data_i,
  input  logic [NUM_LANES-1:0][31:0]         rd_data_q
);

  // ---------------------------------------------------------------------------
  // Clocks and resets, as sqm_core derives them
  // ---------------------------------------------------------------------------

  logic clk_rd;
  logic rst_clk_n;
  logic engine_rst_in_n;
  logic rst_engine_n;
  logic rst_ram_n;
  logic rst_rd_n;

  clock_div2 u_div_rd (
    .clk_in  (clk),
    .rst_n   (rst_clk_n),
    .clk_out (clk_rd)
  );

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_clk_n)
  );

  assign engine_rst_in_n = rst_clk_n && !engine_reset;

  reset_sync u_rst_engine (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_engine_n)
  );

  reset_sync #(
    .FALLING_EDGE (1'b1)
  ) u_rst_ram (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_ram_n)
  );

  reset_sync u_rst_rd (
    .clk       (clk_rd),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_rd_n)
  );

  // ---------------------------------------------------------------------------
  // Engine control, readout and transmitter
  // ---------------------------------------------------------------------------

  logic                             frame_start;
  logic                             frame_done;
  logic [31:0]                      frame_count;
  logic                             lane_clk_en;
  logic                             ext_en;
  logic [NUM_LANES-1:0]             ext_rd_en;
  logic [HIST_ADDR_W-1:0]           ext_rd_addr;
  logic [NUM_LANES-1:0]             ext_wr_en;
  logic [HIST_ADDR_W-1:0]           ext_wr_addr;
  logic                             readout_rd_en;
  logic [LANE_W-1:0]                readout_rd_lane;
  logic [HIST_ADDR_W-1:0]           readout_rd_addr;
  logic                             readout_wr_en;
  logic [LANE_W-1:0]                readout_wr_lane;
  logic [HIST_ADDR_W-1:0]           readout_wr_addr;
  logic [NUM_LANES-1:0][31:0]       gather_i;
  logic [NUM_LANES-1:0][31:0]       gather_q;
  logic [NUM_LANES-1:0]             gather_valid;
  logic [1:0]                       dump_sel;
  logic [TX_PTR_W-1:0]              tx_read_ptr;
  logic [TX_PTR_W-1:0]              tx_write_ptr;
  logic [TX_ENTRY_W-1:0]            tx_entry;

  engine_ctrl u_engine_ctrl (
    .clk             (clk),
    .rst_n           (rst_engine_n),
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
    .ext_rd_en       (ext_rd_en),
    .ext_rd_addr     (ext_rd_addr),
    .ext_wr_en       (ext_wr_en),
    .ext_wr_addr     (ext_wr_addr),
    .frame_start     (frame_start),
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
    .frame_count     (frame_count)
  );

  readout u_readout (
    .clk          (clk),
    .rst_n        (rst_engine_n),
    .phase_rst_n  (rst_clk_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .frame_done   (frame_done),
    .frame_seq    (frame_count[7:0]),
    .dump_en      (dump_en),
    .ext_rd_en    (readout_rd_en),
    .ext_rd_lane  (readout_rd_lane),
    .ext_rd_addr  (readout_rd_addr),
    .ext_wr_en    (readout_wr_en),
    .ext_wr_lane  (readout_wr_lane),
    .ext_wr_addr  (readout_wr_addr),
    .gather_i     (gather_i),
    .gather_q     (gather_q),
    .gather_valid (gather_valid),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .dump_pulse   (dump_pulse),
    .sat_pulse    (sat_pulse),
    .dump_sel     (dump_sel),
    .dump_pending (),
    .tx_read_ptr  (tx_read_ptr),
    .tx_write_ptr (tx_write_ptr),
    .tx_entry     (tx_entry)
  );

  readout_tx u_readout_tx (
    .clk_rd    (clk_rd),
    .rst_n     (rst_rd_n),
    .out_rst_n (rst_clk_n),
    .scan_en   (1'b0),
    .write_ptr (tx_write_ptr),
    .entry     (tx_entry),
    .read_ptr  (tx_read_ptr),
    .rd_valid  (),
    .rd_first  (),
    .rd_data   ()
  );

  // ---------------------------------------------------------------------------
  // Gather path of each lane
  // ---------------------------------------------------------------------------

  // The gather flag of a lane comes from its own lane gate and hist_update,
  // which are taken as they are. The rest of the lane only drives the update
  // inputs, which are free here.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_cg (
      .clk_in      (clk),
      .enable      (lane_clk_en),
      .test_enable (1'b0),
      .clk_out     (lane_clk)
    );

    hist_update u_hist (
      .clk           (clk),
      .gated_clk     (lane_clk),
      .rst_n         (rst_engine_n),
      .ram_rst_n     (rst_ram_n),
      .scan_en       (1'b0),
      .update        (update[lane]),
      .update_addr   (update_addr[lane]),
      .update_slot   (update_slot[lane]),
      .update_negate (update_negate[lane]),
      .wiped_i       (wiped_i[lane]),
      .wiped_q       (wiped_q[lane]),
      .ext_en        (ext_en),
      .ext_rd_en     (ext_rd_en[lane]),
      .ext_rd_addr   (ext_rd_addr),
      .ext_wr_en     (ext_wr_en[lane]),
      .ext_wr_addr   (ext_wr_addr),
      .rd_en         (),
      .rd_addr       (),
      .rd_data_i     (rd_data_i[lane]),
      .rd_data_q     (rd_data_q[lane]),
      .wr_en         (),
      .wr_addr       (),
      .wr_data_i     (),
      .wr_data_q     (),
      .gather_i      (gather_i[lane]),
      .gather_q      (gather_q[lane]),
      .gather_valid  (gather_valid[lane]),
      .sat_pulse     (),
      .in_flight     ()
    );
  end

  // ---------------------------------------------------------------------------
  // Reset and claim
  // ---------------------------------------------------------------------------

  // As in the pairs, the pad reset is low in the first step and free after
  // it, the engine reset is free, clk changes in every step, and scan_en and
  // test_mode are 0.
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  // A memory read reaches a lane at the edge that ends its cycle and returns
  // as gather_valid three lane clock edges later. The lane gate must stay
  // open in the three cycles after the read, or the read is held in the lane.
  logic [NUM_LANES-1:0][2:0] recent_read;

  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      recent_read <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        recent_read[lane] <= {recent_read[lane][1:0], ext_en && ext_rd_en[lane]};
      end
    end
  end

  // Reads of a frame in flight, counted stage by stage. A frame ends only
  // with the readout's count at 0, so these relations make the claim
  // inductive. They are proved with it.
  logic                          readout_open;
  logic [LANE_W-1:0]             block_lane;
  logic [NUM_LANES-1:0][2:0]     lane_stages;
  logic [NUM_LANES-1:0]          lane_held;
  logic [TX_PTR_W+1:0]           reads_held;
  logic                          relations_hold;

  assign readout_open = (u_engine_ctrl.state == STATUS_STATE_READOUT);
  assign block_lane   = u_readout.block_ch[CH_W-1:2];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_stages
    assign lane_stages[lane] = {g_lane[lane].u_hist.gather_valid, g_lane[lane].u_hist.capture_ext,
                                g_lane[lane].u_hist.access_ext};
    if (FAR_LANES[lane]) begin : g_far
      assign lane_held[lane] = u_readout.g_gather[lane].g_far.hold_valid;
    end else begin : g_near
      assign lane_held[lane] = 1'b0;
    end
  end

  always_comb begin
    reads_held     = (TX_PTR_W+2)'(u_readout.ext_rd_en) + (TX_PTR_W+2)'(u_readout.gather_word_valid);
    relations_hold = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      reads_held = reads_held + (TX_PTR_W+2)'(ext_rd_en[lane]) + (TX_PTR_W+2)'(lane_held[lane])
                 + (TX_PTR_W+2)'(lane_stages[lane][0]) + (TX_PTR_W+2)'(lane_stages[lane][1])
                 + (TX_PTR_W+2)'(lane_stages[lane][2]);
      if (lane != int'(block_lane)) begin
        relations_hold &= !ext_rd_en[lane] && !lane_held[lane] && (lane_stages[lane] == '0);
      end
    end

    relations_hold &= (reads_held == (TX_PTR_W+2)'(u_readout.in_flight));
    relations_hold &= !u_readout.frame_active || readout_open;
    relations_hold &= !u_readout.frame_done || readout_open;
    relations_hold &= !readout_open || lane_clk_en;
    relations_hold &= (u_readout.step != 2'd2 && u_readout.step != 2'd3) || u_readout.frame_active;
    relations_hold &= !u_readout.ext_rd_en || (readout_open && (u_readout.ext_rd_lane == block_lane));
    relations_hold &= (ext_rd_en == '0) || ext_en;
    relations_hold &= (reads_held == (TX_PTR_W+2)'(u_readout.gather_word_valid)) || readout_open;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_pad_n);
    end
    if (started) begin
      assume (clk != clk_before);
      assert ((lane_clk_en || (recent_read == '0)) && relations_hold);
    end
  end

endmodule
