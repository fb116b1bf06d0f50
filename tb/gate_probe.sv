// ---------------------------------------------------------------------------
// gate_probe.sv : pulse counter bound to every clock gate cell
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module gate_probe (
  input wire clk,
  input wire gclk
);

  import sqm_tb_pkg::*;

  int unit;

  // The instance path names the gate's owner in RTL and in netlists alike
  initial begin
    unit = gate_unit($sformatf("%m"));
    if (unit >= 0)
      gate_probes[unit]++;
  end

  always @(posedge gclk)
    if (unit >= 0)
      gate_pulses[unit]++;

endmodule

bind sg13g2_slgcp_1 gate_probe u_gate_probe (
  .clk  (CLK),
  .gclk (GCLK)
);
