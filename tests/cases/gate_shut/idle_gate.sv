// ---------------------------------------------------------------------------
// idle_gate.sv : clock gate whose output drives nothing
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module idle_gate (
  input logic clk,
  input logic scan_en
);

  logic idle_clk;

  clock_gate u_cg (
    .clk_in      (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .clk_out     (idle_clk)
  );

endmodule

bind sqm_core idle_gate u_idle_gate (
  .clk     (clk),
  .scan_en (scan_en)
);
