// ---------------------------------------------------------------------------
// clock_div2.sv : divide-by-two clock with buffered output
// ---------------------------------------------------------------------------
module clock_div2 (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out
);

  logic divided;

  always_ff @(posedge clk_in or negedge rst_n) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // The generated clock is defined on this buffer's output pin
  sg13g2_buf_4 u_buf (
    .A (divided),
    .X (clk_out)
  );

endmodule
