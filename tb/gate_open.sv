// ---------------------------------------------------------------------------
// gate_open.sv : one clock gate held open for a whole run
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package gate_open_pkg;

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
// +gate_open=PATH, with a path as printed, forces that wrapper's enable to 1.
module gate_open;

  import gate_open_pkg::*;

  string gate;
  string target;
  logic  held;
  int    edges_in;
  int    edges_out;

  initial begin
    gate      = parent_scope($sformatf("%m"));
    held      = 1'b0;
    edges_in  = 0;
    edges_out = 0;
    if ($test$plusargs("gate_list")) begin
      $display("GATE_OPEN gate %s", gate);
      #1 $finish;
    end
    if ($value$plusargs("gate_open=%s", target) && target == gate) begin
      force clock_gate.enable = 1'b1;
      held = 1'b1;
      $display("GATE_OPEN held %s", gate);
    end
  end

  // Equal counts at the input and the output prove that the force took hold
  always @(posedge clock_gate.clk_in)
    if (held)
      edges_in++;

  always @(posedge clock_gate.clk_out)
    if (held)
      edges_out++;

  final
    if (held)
      $display("GATE_OPEN edges %s %0d %0d", gate, edges_in, edges_out);

endmodule

// ---------------------------------------------------------------------------
// Cell probe
// ---------------------------------------------------------------------------
// A kit gate cell outside the wrapper cannot be held open, so the cells are
// listed too and compared with the wrappers.
module gate_open_cell;

  import gate_open_pkg::*;

  initial
    if ($test$plusargs("gate_list"))
      $display("GATE_OPEN cell %s", parent_scope($sformatf("%m")));

endmodule

bind clock_gate gate_open u_gate_open ();

bind sg13g2_slgcp_1 gate_open_cell u_gate_open_cell ();
