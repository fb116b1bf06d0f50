// ---------------------------------------------------------------------------
// hist_update.sv : histogram read, saturating add and write-back
// ---------------------------------------------------------------------------
module hist_update
  import sqm_cfg_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,
  input  logic                     ram_rst_n,
  input  logic                     scan_en,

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

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic                   read_en;
  logic [HIST_ADDR_W-1:0] read_addr;

  assign read_en   = ext_en ? ext_rd_en   : update;
  assign read_addr = ext_en ? ext_rd_addr : update_addr;

  // The SRAM wants up to 1.2 ns of hold at the slow corner, so its inputs are
  // launched half a period ahead of the edge that samples them. These
  // registers run on clk, not on the lane clock, so that a request in the
  // first cycle after the gate opens still reaches the SRAM edge. Only the
  // enables are reset, by ram_rst_n, which is released on the falling edge.
  // The engine reset, released on the rising edge, would leave half a cycle
  // of recovery time at every one of these registers.
  always_ff @(negedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_en;
    end
  end

  always_ff @(negedge clk) begin
    rd_addr <= read_addr;
  end

  // ---------------------------------------------------------------------------
  // S2 access, addend sign
  // ---------------------------------------------------------------------------

  logic                   access_update;
  logic                   access_ext;
  logic [HIST_ADDR_W-1:0] access_addr;
  logic [1:0]             access_slot;
  logic signed [11:0]     access_addend_i;
  logic signed [11:0]     access_addend_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_update   <= 1'b0;
      access_ext      <= 1'b0;
      access_addr     <= '0;
      access_slot     <= '0;
      access_addend_i <= '0;
      access_addend_q <= '0;
    end else begin
      access_update   <= update & ~ext_en;
      access_ext      <= ext_en & ext_rd_en;
      access_addr     <= update_addr;
      access_slot     <= update_slot;
      access_addend_i <= update_negate ? -wiped_i : wiped_i;
      access_addend_q <= update_negate ? -wiped_q : wiped_q;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 capture beside the macro pins
  // ---------------------------------------------------------------------------

  logic                   capture_update;
  logic                   capture_ext;
  logic [HIST_ADDR_W-1:0] capture_addr;
  logic [1:0]             capture_slot;
  logic signed [11:0]     capture_addend_i;
  logic signed [11:0]     capture_addend_q;
  logic [31:0]            capture_i;
  logic [31:0]            capture_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_update   <= 1'b0;
      capture_ext      <= 1'b0;
      capture_addr     <= '0;
      capture_slot     <= '0;
      capture_addend_i <= '0;
      capture_addend_q <= '0;
      capture_i        <= '0;
      capture_q        <= '0;
    end else begin
      capture_update   <= access_update;
      capture_ext      <= access_ext;
      capture_addr     <= access_addr;
      capture_slot     <= access_slot;
      capture_addend_i <= access_addend_i;
      capture_addend_q <= access_addend_q;
      capture_i        <= rd_data_i;
      capture_q        <= rd_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // S4 saturating add
  // ---------------------------------------------------------------------------

  logic [32:0] wide_i;
  logic [32:0] wide_q;
  logic        overflow_i;
  logic        overflow_q;
  logic [31:0] bounded_i;
  logic [31:0] bounded_q;

  assign wide_i     = {capture_i[31], capture_i} + {{21{capture_addend_i[11]}}, capture_addend_i};
  assign wide_q     = {capture_q[31], capture_q} + {{21{capture_addend_q[11]}}, capture_addend_q};
  assign overflow_i = wide_i[32] ^ wide_i[31];
  assign overflow_q = wide_q[32] ^ wide_q[31];
  assign bounded_i  = overflow_i ? {wide_i[32], {31{~wide_i[32]}}} : wide_i[31:0];
  assign bounded_q  = overflow_q ? {wide_q[32], {31{~wide_q[32]}}} : wide_q[31:0];

  logic                   sum_update;
  logic [HIST_ADDR_W-1:0] sum_addr;
  logic [31:0]            sum_i;
  logic [31:0]            sum_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_update <= 1'b0;
    end else begin
      sum_update <= capture_update;
    end
  end

  // The write word is taken only for an update, since the SRAM ignores it
  // otherwise.
  logic sum_clk;

  clock_gate u_cg_sum (
    .clk_in      (gated_clk),
    .enable      (capture_update),
    .test_enable (scan_en),
    .clk_out     (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_addr <= '0;
      sum_i    <= '0;
      sum_q    <= '0;
    end else begin
      sum_addr <= capture_addr;
      sum_i    <= bounded_i;
      sum_q    <= bounded_q;
    end
  end

  // Saturation flags
  logic [SLOTS-1:0] sat_select;

  always_comb begin
    sat_select = '0;
    sat_select[capture_slot] = capture_update & (overflow_i | overflow_q);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_pulse <= '0;
    end else begin
      sat_pulse <= sat_select;
    end
  end

  // ---------------------------------------------------------------------------
  // S5 write port
  // ---------------------------------------------------------------------------

  // Same-word hazard. A sum read at SRAM edge E is written back at E+3, and
  // the next read of the same channel, the only one that can hit the word,
  // comes at E+4. It always finds the new sum, so no bypass is needed. A
  // write moved to E+4 or later needs a bypass.
  always_ff @(negedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= ext_en ? ext_wr_en : sum_update;
    end
  end

  always_ff @(negedge clk) begin
    wr_addr   <= ext_en ? ext_wr_addr : sum_addr;
    wr_data_i <= ext_en ? '0          : sum_i;
    wr_data_q <= ext_en ? '0          : sum_q;
  end

  // ---------------------------------------------------------------------------
  // Gather word
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= capture_ext;
    end
  end

  logic gather_clk;

  clock_gate u_cg_gather (
    .clk_in      (gated_clk),
    .enable      (capture_ext),
    .test_enable (scan_en),
    .clk_out     (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_i <= '0;
      gather_q <= '0;
    end else begin
      gather_i <= capture_i;
      gather_q <= capture_q;
    end
  end

  assign in_flight = access_update | capture_update | sum_update;

endmodule
