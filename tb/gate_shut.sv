// ---------------------------------------------------------------------------
// gate_shut.sv : one clock gate held shut for a whole run
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package gate_shut_pkg;

  function automatic string parent_scope(input string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path.getc(index) == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

endpackage

// ---------------------------------------------------------------------------
// Wrapper probe
// ---------------------------------------------------------------------------
// +gate_list prints the path of every wrapper and ends the run at 1 ns.
// +gate_shut=PATH, with a path as printed, forces that wrapper's enable to 0.
module gate_shut;

  import gate_shut_pkg::*;

  string gate;
  string target;
  logic  held;
  int    edges;

  initial begin
    gate  = parent_scope($sformatf("%m"));
    held  = 1'b0;
    edges = 0;
    if ($test$plusargs("gate_list")) begin
      $display("GATE_SHUT gate %s", gate);
      #1 $finish;
    end
    if ($value$plusargs("gate_shut=%s", target) && target == gate) begin
      force clock_gate.enable = 1'b0;
      held = 1'b1;
      $display("GATE_SHUT held %s", gate);
    end
  end

  // Gated edges with the test enable low prove that the force took hold
  always @(posedge clock_gate.clk_out)
    if (held && !clock_gate.test_enable)
      edges++;

  final
    if (held)
      $display("GATE_SHUT edges %s %0d", gate, edges);

endmodule

// ---------------------------------------------------------------------------
// Cell probe
// ---------------------------------------------------------------------------
// A kit gate cell outside the wrapper cannot be held shut, so the cells are
// listed too and compared with the wrappers.
module gate_shut_cell;

  import gate_shut_pkg::*;

  initial
    if ($test$plusargs("gate_list"))
      $display("GATE_SHUT cell %s", parent_scope($sformatf("%m")));

endmodule

bind clock_gate gate_shut u_gate_shut ();

bind sg13g2_slgcp_1 gate_shut_cell u_gate_shut_cell ();
