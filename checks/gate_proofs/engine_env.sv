// ---------------------------------------------------------------------------
// engine_env.sv : engine control as the lanes see it
// ---------------------------------------------------------------------------
module engine_env
  import sqm_cfg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pop,
  input  logic [7:0]             pop_i,
  input  logic [7:0]             pop_q,
  input  logic [1:0]             pop_tag,
  input  logic                   pop_mark,
  input  logic [1:0]             pop_offset,
  input  logic                   pop_accum,
  input  logic                   keep_open,
  input  logic [NUM_LANES-1:0]   lane_busy,

  output logic [1:0]             slot,
  output logic                   smp_valid,
  output logic [7:0]             smp_i,
  output logic [7:0]             smp_q,
  output logic [1:0]             smp_tag,
  output logic                   smp_mark,
  output logic [1:0]             smp_offset,
  output logic                   smp_accum,
  output logic                   lane_clk_en,
  output logic [1:0]             tail_count
);

  localparam int TAIL_LEN = 2;

  logic boundary;
  logic busy_any;

  assign boundary = (slot == 2'd3);

  // The registers follow engine_ctrl. A pop, its sample and every reason to
  // keep the lanes open other than a pop, the tail and busy_any come from
  // free inputs, so the gate closes no more often than in the chip.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      smp_valid   <= 1'b0;
      smp_accum   <= 1'b0;
      smp_i       <= '0;
      smp_q       <= '0;
      smp_tag     <= '0;
      smp_mark    <= 1'b0;
      smp_offset  <= '0;
      lane_clk_en <= 1'b1;
      tail_count  <= '0;
      busy_any    <= 1'b0;
    end else begin
      slot     <= slot + 1'b1;
      busy_any <= |lane_busy;
      if (boundary) begin
        smp_valid   <= pop;
        smp_accum   <= pop && pop_accum;
        lane_clk_en <= pop || (tail_count != '0) || busy_any || keep_open;
        if (pop) begin
          smp_i      <= pop_i;
          smp_q      <= pop_q;
          smp_tag    <= pop_tag;
          smp_mark   <= pop_mark;
          smp_offset <= pop_offset;
          tail_count <= 2'(TAIL_LEN);
        end else if (tail_count != '0) begin
          tail_count <= tail_count - 1'b1;
        end
      end
    end
  end

endmodule
