// ---------------------------------------------------------------------------
// sqm_core.sv : engine core, clocks, resets and four lanes
// ---------------------------------------------------------------------------
module sqm_core
  import sqm_cfg_pkg::NUM_CH;
  import sqm_cfg_pkg::FIFO_WORD_W;
  import sqm_cfg_pkg::HIST_ADDR_W;
  import sqm_cfg_pkg::LANE_W;
  import sqm_cfg_pkg::TX_PTR_W;
  import sqm_cfg_pkg::TX_ENTRY_W;
  import sqm_regs_pkg::RING_FRAME_BITS;
#(
  parameter int NUM_LANES = sqm_cfg_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch,
  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adc_clk,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  output logic        rd_clk,
  output logic        rd_valid,
  output logic        rd_first,
  output logic [15:0] rd_data,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic                             rd_clk_divided;
  logic                             clk_rd;
  logic                             adc_clk_muxed;
  logic                             ring_clk_muxed;
  logic                             rst_clk_n;
  logic                             rst_engine_n;
  logic                             rst_ram_n;
  logic                             rst_rd_n;
  logic                             rst_adc_n;
  logic                             rst_ring_n;
  logic                             engine_rst_in_n;
  logic                             adc_rst_in_n;
  logic                             engine_reset;
  logic                             sample_reset;

  // Sample path
  logic [FIFO_WORD_W-1:0]           fifo_sample;
  logic                             fifo_empty;
  logic                             fifo_pop;
  logic [1:0]                       slot;
  logic                             smp_valid;
  logic [7:0]                       smp_i;
  logic [7:0]                       smp_q;
  logic [1:0]                       smp_tag;
  logic                             smp_mark;
  logic [1:0]                       smp_offset;
  logic                             smp_accum;

  // Control
  logic                             run;
  logic                             dump_en;
  logic [31:0]                      int_len;
  logic [2:0]                       engine_state;
  logic                             clear_done;
  logic [31:0]                      drop_count;
  logic [31:0]                      sample_count;
  logic [31:0]                      frame_count;
  logic                             lane_clk_en;
  logic                             lane_request;

  // Register ring
  logic [RING_FRAME_BITS-1:0]       ring_command;
  logic                             ring_request;
  logic                             ring_holding;
  logic [RING_FRAME_BITS-1:0]       ring_response;
  logic                             ring_acknowledge;

  // Lane writes
  logic [NUM_LANES-1:0]             sh_we;
  logic [1:0]                       sh_ch;
  logic [2:0]                       sh_sel;
  logic [31:0]                      sh_wdata;
  logic [NUM_LANES-1:0][31:0]       sh_rdata;
  logic [NUM_CH-1:0]                load_now;
  logic [NUM_CH-1:0]                load_steps;
  logic [NUM_CH-1:0]                load_epoch_arm;
  logic [NUM_CH-1:0]                load_cancel;

  // Lane outputs
  logic [NUM_LANES-1:0][31:0]       now_carr_phase;
  logic [NUM_LANES-1:0][31:0]       now_code_phase;
  logic [NUM_LANES-1:0][31:0]       now_code_state;
  logic [NUM_CH-1:0]                armed;
  logic [NUM_LANES-1:0]             lane_busy;
  logic [NUM_LANES-1:0][31:0]       gather_i;
  logic [NUM_LANES-1:0][31:0]       gather_q;
  logic [NUM_LANES-1:0]             gather_valid;
  logic [NUM_CH-1:0]                dump_pulse;
  logic [NUM_LANES-1:0][31:0]       dump_i;
  logic [NUM_LANES-1:0][31:0]       dump_q;
  logic [NUM_CH-1:0]                sat_pulse;
  logic [NUM_CH-1:0]                dump_pending;

  // Histogram memory access
  logic                             ext_en;
  logic [NUM_LANES-1:0]             ext_rd_en;
  logic [HIST_ADDR_W-1:0]           ext_rd_addr;
  logic [NUM_LANES-1:0]             ext_wr_en;
  logic [HIST_ADDR_W-1:0]           ext_wr_addr;
  logic [1:0]                       dump_sel;

  // Readout
  logic                             frame_start;
  logic                             frame_done;
  logic                             readout_rd_en;
  logic [LANE_W-1:0]                readout_rd_lane;
  logic [HIST_ADDR_W-1:0]           readout_rd_addr;
  logic                             readout_wr_en;
  logic [LANE_W-1:0]                readout_wr_lane;
  logic [HIST_ADDR_W-1:0]           readout_wr_addr;
  logic [TX_PTR_W-1:0]              tx_read_ptr;
  logic [TX_PTR_W-1:0]              tx_write_ptr;
  logic [TX_ENTRY_W-1:0]            tx_entry;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // rd_clk leaves from the divider ahead of the clk_rd tree. The pad then
  // switches before the output registers launch their data.
  clock_div2 u_div_rd (
    .clk_in  (clk),
    .rst_n   (rst_clk_n),
    .clk_out (rd_clk_divided)
  );

  assign rd_clk = rd_clk_divided;

  clock_mux u_mux_rd (
    .clk0    (rd_clk_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_rd)
  );

  clock_mux u_mux_adc (
    .clk0    (adc_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk_muxed)
  );

  clock_mux u_mux_ring (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clk_muxed)
  );

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Soft resets are blocked in test mode, because their timer flops are
  // shifted like any other and would reset the engine during scan.
  assign engine_rst_in_n = rst_clk_n && !(engine_reset && !test_mode);
  assign adc_rst_in_n    = rst_n && !(sample_reset && !test_mode);

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_clk_n)
  );

  reset_sync u_rst_engine (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_engine_n)
  );

  // Falling-edge release for the lanes' SRAM enables
  reset_sync #(
    .FALLING_EDGE (1'b1)
  ) u_rst_ram (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ram_n)
  );

  reset_sync u_rst_rd (
    .clk       (clk_rd),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rd_n)
  );

  reset_sync u_rst_adc (
    .clk       (adc_clk_muxed),
    .rst_n_in  (adc_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_adc_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk_muxed),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n)
  );

  // -------------------------------------------------------------------------
  // Sample port
  // -------------------------------------------------------------------------
  sample_port u_sample_port (
    .adc_clk      (adc_clk_muxed),
    .adc_rst_n    (rst_adc_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .epoch        (epoch),
    .clk          (clk),
    .rst_n        (rst_engine_n),
    .sample_reset (sample_reset),
    .pop          (fifo_pop),
    .sample       (fifo_sample),
    .empty        (fifo_empty)
  );

  // -------------------------------------------------------------------------
  // Engine control
  // -------------------------------------------------------------------------
  engine_ctrl u_engine_ctrl (
    .clk             (clk),
    .rst_n           (rst_engine_n),
    .scan_en         (scan_en),
    .fifo_sample     (fifo_sample),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (fifo_pop),
    .run             (run),
    .int_len         (int_len),
    .slot            (slot),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_tag         (smp_tag),
    .smp_mark        (smp_mark),
    .smp_offset      (smp_offset),
    .smp_accum       (smp_accum),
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
    .state           (engine_state),
    .clear_done      (clear_done),
    .drop_count      (drop_count),
    .sample_count    (sample_count),
    .frame_count     (frame_count)
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (scan_en),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we[0]),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now[3:0]),
    .load_steps     (load_steps[3:0]),
    .load_epoch_arm (load_epoch_arm[3:0]),
    .load_cancel    (load_cancel[3:0]),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en[0]),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en[0]),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (now_carr_phase[0]),
    .now_code_phase (now_code_phase[0]),
    .now_code_state (now_code_state[0]),
    .sh_rdata       (sh_rdata[0]),
    .armed          (armed[3:0]),
    .busy           (lane_busy[0]),
    .gather_i       (gather_i[0]),
    .gather_q       (gather_q[0]),
    .gather_valid   (gather_valid[0]),
    .dump_pulse     (dump_pulse[3:0]),
    .dump_i         (dump_i[0]),
    .dump_q         (dump_q[0]),
    .sat_pulse      (sat_pulse[3:0])
  );

  lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (scan_en),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we[1]),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now[7:4]),
    .load_steps     (load_steps[7:4]),
    .load_epoch_arm (load_epoch_arm[7:4]),
    .load_cancel    (load_cancel[7:4]),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en[1]),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en[1]),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (now_carr_phase[1]),
    .now_code_phase (now_code_phase[1]),
    .now_code_state (now_code_state[1]),
    .sh_rdata       (sh_rdata[1]),
    .armed          (armed[7:4]),
    .busy           (lane_busy[1]),
    .gather_i       (gather_i[1]),
    .gather_q       (gather_q[1]),
    .gather_valid   (gather_valid[1]),
    .dump_pulse     (dump_pulse[7:4]),
    .dump_i         (dump_i[1]),
    .dump_q         (dump_q[1]),
    .sat_pulse      (sat_pulse[7:4])
  );

  lane #(
    .LANE (2)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (scan_en),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we[2]),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now[11:8]),
    .load_steps     (load_steps[11:8]),
    .load_epoch_arm (load_epoch_arm[11:8]),
    .load_cancel    (load_cancel[11:8]),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en[2]),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en[2]),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (now_carr_phase[2]),
    .now_code_phase (now_code_phase[2]),
    .now_code_state (now_code_state[2]),
    .sh_rdata       (sh_rdata[2]),
    .armed          (armed[11:8]),
    .busy           (lane_busy[2]),
    .gather_i       (gather_i[2]),
    .gather_q       (gather_q[2]),
    .gather_valid   (gather_valid[2]),
    .dump_pulse     (dump_pulse[11:8]),
    .dump_i         (dump_i[2]),
    .dump_q         (dump_q[2]),
    .sat_pulse      (sat_pulse[11:8])
  );

  lane #(
    .LANE (3)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (scan_en),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we[3]),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now[15:12]),
    .load_steps     (load_steps[15:12]),
    .load_epoch_arm (load_epoch_arm[15:12]),
    .load_cancel    (load_cancel[15:12]),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en[3]),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en[3]),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (now_carr_phase[3]),
    .now_code_phase (now_code_phase[3]),
    .now_code_state (now_code_state[3]),
    .sh_rdata       (sh_rdata[3]),
    .armed          (armed[15:12]),
    .busy           (lane_busy[3]),
    .gather_i       (gather_i[3]),
    .gather_q       (gather_q[3]),
    .gather_valid   (gather_valid[3]),
    .dump_pulse     (dump_pulse[15:12]),
    .dump_i         (dump_i[3]),
    .dump_q         (dump_q[3]),
    .sat_pulse      (sat_pulse[15:12])
  );

  // -------------------------------------------------------------------------
  // Readout
  // -------------------------------------------------------------------------
  readout u_readout (
    .clk          (clk),
    .rst_n        (rst_engine_n),
    .phase_rst_n  (rst_clk_n),
    .scan_en      (scan_en),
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
    .dump_pending (dump_pending),
    .tx_read_ptr  (tx_read_ptr),
    .tx_write_ptr (tx_write_ptr),
    .tx_entry     (tx_entry)
  );

  readout_tx u_readout_tx (
    .clk_rd    (clk_rd),
    .rst_n     (rst_rd_n),
    .out_rst_n (rst_clk_n),
    .scan_en   (scan_en),
    .write_ptr (tx_write_ptr),
    .entry     (tx_entry),
    .read_ptr  (tx_read_ptr),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data)
  );

  // -------------------------------------------------------------------------
  // Register ring
  // -------------------------------------------------------------------------
  ring_stage u_ring_stage (
    .ring_clk    (ring_clk_muxed),
    .rst_n       (rst_ring_n),
    .ring_din    (ring_din),
    .ring_load   (ring_load),
    .ring_dout   (ring_dout),
    .command     (ring_command),
    .request     (ring_request),
    .holding     (ring_holding),
    .response    (ring_response),
    .acknowledge (ring_acknowledge)
  );

  reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .engine_rst_n     (rst_engine_n),
    .scan_en          (scan_en),
    .ring_command     (ring_command),
    .ring_request     (ring_request),
    .ring_load        (ring_load),
    .ring_holding     (ring_holding),
    .ring_response    (ring_response),
    .ring_acknowledge (ring_acknowledge),
    .run              (run),
    .dump_en          (dump_en),
    .int_len          (int_len),
    .engine_reset     (engine_reset),
    .sample_reset     (sample_reset),
    .engine_state     (engine_state),
    .clear_done       (clear_done),
    .drop_count       (drop_count),
    .sample_count     (sample_count),
    .frame_count      (frame_count),
    .dump_pending     (dump_pending),
    .armed            (armed),
    .slot             (slot),
    .lane_clk_en      (lane_clk_en),
    .lane_request     (lane_request),
    .now_carr_phase   (now_carr_phase),
    .now_code_phase   (now_code_phase),
    .now_code_state   (now_code_state),
    .sh_we            (sh_we),
    .sh_ch            (sh_ch),
    .sh_sel           (sh_sel),
    .sh_wdata         (sh_wdata),
    .sh_rdata         (sh_rdata),
    .load_now         (load_now),
    .load_steps       (load_steps),
    .load_epoch_arm   (load_epoch_arm),
    .load_cancel      (load_cancel)
  );

  // -------------------------------------------------------------------------
  // Scan outputs
  // -------------------------------------------------------------------------

  // Tied low here, the scan stitcher connects the chain ends to these nets
  assign scan_out = '0;

endmodule
