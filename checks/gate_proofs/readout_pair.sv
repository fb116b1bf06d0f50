// ---------------------------------------------------------------------------
// readout_pair.sv : readout beside its copy with one gate open
// ---------------------------------------------------------------------------
module readout_pair
  import sqm_cfg_pkg::*;
#(
  // Path of the gate held open, which selects the relations of its proof
  parameter string OPEN_GATE = ""
) (
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                       step,

  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       phase_rst_n,

  input  logic                       frame_start,
  input  logic [7:0]                 frame_seq,
  input  logic                       dump_en,
  input  logic [NUM_LANES-1:0][31:0] gather_i,
  input  logic [NUM_LANES-1:0][31:0] gather_q,
  input  logic [NUM_LANES-1:0]       gather_valid,
  input  logic [NUM_LANES-1:0][31:0] dump_i,
  input  logic [NUM_LANES-1:0][31:0] dump_q,
  input  logic [NUM_CH-1:0]          dump_pulse,
  input  logic [NUM_CH-1:0]          sat_pulse,
  input  logic [TX_PTR_W-1:0]        tx_read_ptr
);

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        frame_done;
    logic        ext_rd_en;
    logic [1:0]  ext_rd_lane;
    logic [8:0]  ext_rd_addr;
    logic        ext_wr_en;
    logic [1:0]  ext_wr_lane;
    logic [8:0]  ext_wr_addr;
    logic [1:0]  dump_sel;
    logic [15:0] dump_pending;
    logic [2:0]  tx_write_ptr;
    logic [64:0] tx_entry;
  } unit_outputs_t;

  unit_outputs_t design_out;
  unit_outputs_t open_out;

  readout u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase_rst_n  (phase_rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .frame_done   (design_out.frame_done),
    .frame_seq    (frame_seq),
    .dump_en      (dump_en),
    .ext_rd_en    (design_out.ext_rd_en),
    .ext_rd_lane  (design_out.ext_rd_lane),
    .ext_rd_addr  (design_out.ext_rd_addr),
    .ext_wr_en    (design_out.ext_wr_en),
    .ext_wr_lane  (design_out.ext_wr_lane),
    .ext_wr_addr  (design_out.ext_wr_addr),
    .gather_i     (gather_i),
    .gather_q     (gather_q),
    .gather_valid (gather_valid),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .dump_pulse   (dump_pulse),
    .sat_pulse    (sat_pulse),
    .dump_sel     (design_out.dump_sel),
    .dump_pending (design_out.dump_pending),
    .tx_read_ptr  (tx_read_ptr),
    .tx_write_ptr (design_out.tx_write_ptr),
    .tx_entry     (design_out.tx_entry)
  );

  readout u_open (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase_rst_n  (phase_rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .frame_done   (open_out.frame_done),
    .frame_seq    (frame_seq),
    .dump_en      (dump_en),
    .ext_rd_en    (open_out.ext_rd_en),
    .ext_rd_lane  (open_out.ext_rd_lane),
    .ext_rd_addr  (open_out.ext_rd_addr),
    .ext_wr_en    (open_out.ext_wr_en),
    .ext_wr_lane  (open_out.ext_wr_lane),
    .ext_wr_addr  (open_out.ext_wr_addr),
    .gather_i     (gather_i),
    .gather_q     (gather_q),
    .gather_valid (gather_valid),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .dump_pulse   (dump_pulse),
    .sat_pulse    (sat_pulse),
    .dump_sel     (open_out.dump_sel),
    .dump_pending (open_out.dump_pending),
    .tx_read_ptr  (tx_read_ptr),
    .tx_write_ptr (open_out.tx_write_ptr),
    .tx_entry     (open_out.tx_entry)
  );

  // ---------------------------------------------------------------------------
  // Resets and claim
  // ---------------------------------------------------------------------------

  // One solver step is half a clk period, so clk changes in every step, and
  // every register of the unit runs on clk or a gated copy of it (section
  // 6). Both copies are in functional mode, with scan_en at 0 (section 6.1).
  // Every register and gate latch starts at any value. Both resets are low in
  // the first step and free after it. phase_rst_n is the clk reset of the
  // pad, and rst_n the engine reset, whose input includes it (section 7.1),
  // so rst_n is low whenever phase_rst_n is.
  logic started = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
  end

  // A memory address matters only with its enable, because the engine
  // control registers both in the same cycle and an SRAM ignores the
  // address of a port whose enable is 0. Each address is compared with its
  // enable, and every other output in every cycle.
  unit_outputs_t design_seen;
  unit_outputs_t open_seen;

  always_comb begin
    design_seen = design_out;
    open_seen   = open_out;
    if (!design_out.ext_rd_en) begin
      design_seen.ext_rd_addr = '0;
      open_seen.ext_rd_addr   = '0;
    end
    if (!design_out.ext_wr_en) begin
      design_seen.ext_wr_addr = '0;
      open_seen.ext_wr_addr   = '0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !phase_rst_n);
    end
    if (!phase_rst_n) begin
      assume (!rst_n);
    end
    if (started) begin
      assume (clk != clk_before);
    end
    assert (design_seen == open_seen);
  end

endmodule
