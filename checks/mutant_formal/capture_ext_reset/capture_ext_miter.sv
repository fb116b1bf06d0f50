// ---------------------------------------------------------------------------
// capture_ext_miter.sv : histogram update beside its mutant
// ---------------------------------------------------------------------------
module capture_ext_miter
  import sqm_cfg_pkg::*;
(
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                   step,

  input  logic                   clk,
  input  logic                   engine_rst_in_n,
  input  logic                   gate_on,

  input  logic                   update,
  input  logic [HIST_ADDR_W-1:0] update_addr,
  input  logic [1:0]             update_slot,
  input  logic                   update_negate,
  input  logic signed [11:0]     wiped_i,
  input  logic signed [11:0]     wiped_q,

  input  logic                   ext_en,
  input  logic                   ext_rd_en,
  input  logic [HIST_ADDR_W-1:0] ext_rd_addr,
  input  logic                   ext_wr_en,
  input  logic [HIST_ADDR_W-1:0] ext_wr_addr,

  input  logic [31:0]            rd_data_i,
  input  logic [31:0]            rd_data_q
);

  // ---------------------------------------------------------------------------
  // Resets and lane clock, as sqm_core and engine_ctrl drive them
  // ---------------------------------------------------------------------------

  logic rst_engine_n;
  logic rst_ram_n;
  logic lane_clk_en;
  logic lane_clk;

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

  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      lane_clk_en <= 1'b1;
    end else begin
      lane_clk_en <= gate_on;
    end
  end

  clock_gate u_cg (
    .clk_in      (clk),
    .enable      (lane_clk_en),
    .test_enable (1'b0),
    .clk_out     (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                   rd_en;
    logic [HIST_ADDR_W-1:0] rd_addr;
    logic                   wr_en;
    logic [HIST_ADDR_W-1:0] wr_addr;
    logic [31:0]            wr_data_i;
    logic [31:0]            wr_data_q;
    logic [31:0]            gather_i;
    logic [31:0]            gather_q;
    logic                   gather_valid;
    logic [SLOTS-1:0]       sat_pulse;
    logic                   in_flight;
  } unit_outputs_t;

  unit_outputs_t original;
  unit_outputs_t mutant;

  hist_update u_original (
    .clk           (clk),
    .gated_clk     (lane_clk),
    .rst_n         (rst_engine_n),
    .ram_rst_n     (rst_ram_n),
    .scan_en       (1'b0),
    .update        (update),
    .update_addr   (update_addr),
    .update_slot   (update_slot),
    .update_negate (update_negate),
    .wiped_i       (wiped_i),
    .wiped_q       (wiped_q),
    .ext_en        (ext_en),
    .ext_rd_en     (ext_rd_en),
    .ext_rd_addr   (ext_rd_addr),
    .ext_wr_en     (ext_wr_en),
    .ext_wr_addr   (ext_wr_addr),
    .rd_en         (original.rd_en),
    .rd_addr       (original.rd_addr),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .wr_en         (original.wr_en),
    .wr_addr       (original.wr_addr),
    .wr_data_i     (original.wr_data_i),
    .wr_data_q     (original.wr_data_q),
    .gather_i      (original.gather_i),
    .gather_q      (original.gather_q),
    .gather_valid  (original.gather_valid),
    .sat_pulse     (original.sat_pulse),
    .in_flight     (original.in_flight)
  );

  hist_update_mutant u_mutant (
    .clk           (clk),
    .gated_clk     (lane_clk),
    .rst_n         (rst_engine_n),
    .ram_rst_n     (rst_ram_n),
    .scan_en       (1'b0),
    .update        (update),
    .update_addr   (update_addr),
    .update_slot   (update_slot),
    .update_negate (update_negate),
    .wiped_i       (wiped_i),
    .wiped_q       (wiped_q),
    .ext_en        (ext_en),
    .ext_rd_en     (ext_rd_en),
    .ext_rd_addr   (ext_rd_addr),
    .ext_wr_en     (ext_wr_en),
    .ext_wr_addr   (ext_wr_addr),
    .rd_en         (mutant.rd_en),
    .rd_addr       (mutant.rd_addr),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .wr_en         (mutant.wr_en),
    .wr_addr       (mutant.wr_addr),
    .wr_data_i     (mutant.wr_data_i),
    .wr_data_q     (mutant.wr_data_q),
    .gather_i      (mutant.gather_i),
    .gather_q      (mutant.gather_q),
    .gather_valid  (mutant.gather_valid),
    .sat_pulse     (mutant.sat_pulse),
    .in_flight     (mutant.in_flight)
  );

  // ---------------------------------------------------------------------------
  // Power-up reset and the claim
  // ---------------------------------------------------------------------------

  // Every register starts at any value. The reset input is low in the first
  // step only, and is free after it. The negative-edge registers that no
  // reset sets start apart in the two units, so the outputs count from the
  // first falling edge of clk on.
  logic started = 1'b0;
  logic fallen  = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
    if (started && clk_before && !clk) begin
      fallen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!engine_rst_in_n);
    end
    if (fallen) begin
      assert (original == mutant);
    end
  end

endmodule
