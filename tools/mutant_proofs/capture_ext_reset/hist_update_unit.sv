// ---------------------------------------------------------------------------
// hist_update_unit.sv : histogram update with the chip's reset and gate
// ---------------------------------------------------------------------------
module hist_update_unit
  import sqm_cfg_pkg::*;
(
  input  logic                     clk,
  input  logic                     engine_rst_in_n,
  input  logic                     gate_on,

  input  logic                     update,
  input  logic [HIST_ADDR_W-1:0]   update_addr,
  input  logic [1:0]               update_slot,
  input  logic                     update_negate,
  input  logic signed [11:0]       wiped_i,
  input  logic signed [11:0]       wiped_q,

  input  logic                     ext_en,
  input  logic                     ext_rd_en,
  input  logic [HIST_ADDR_W-1:0]   ext_rd_addr,
  input  logic                     ext_wr_en,
  input  logic [HIST_ADDR_W-1:0]   ext_wr_addr,

  output logic                     rd_en,
  output logic [HIST_ADDR_W-1:0]   rd_addr,
  input  logic [31:0]              rd_data_i,
  input  logic [31:0]              rd_data_q,
  output logic                     wr_en,
  output logic [HIST_ADDR_W-1:0]   wr_addr,
  output logic [31:0]              wr_data_i,
  output logic [31:0]              wr_data_q,

  output logic [31:0]              gather_i,
  output logic [31:0]              gather_q,
  output logic                     gather_valid,
  output logic [SLOTS-1:0]         sat_pulse,
  output logic                     in_flight
);

  // Engine and SRAM resets, as sqm_core releases them
  logic rst_engine_n;
  logic rst_ram_n;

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

  // Lane clock enable, as engine_ctrl registers it
  logic lane_clk_en;
  logic lane_clk;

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

  hist_update u_hist (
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
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data_i     (wr_data_i),
    .wr_data_q     (wr_data_q),
    .gather_i      (gather_i),
    .gather_q      (gather_q),
    .gather_valid  (gather_valid),
    .sat_pulse     (sat_pulse),
    .in_flight     (in_flight)
  );

endmodule
