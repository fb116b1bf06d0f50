// ---------------------------------------------------------------------------
// gate_cells.sv : kit cells of the gate proofs, gate can be held open
// ---------------------------------------------------------------------------
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

// HELD_OPEN is set by a defparam of the proof job on one gate of the open
// copy. It acts as the enable tied to 1.
module sg13g2_slgcp_1 #(
  parameter bit HELD_OPEN = 1'b0
) (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE | HELD_OPEN;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_buf_4 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule
