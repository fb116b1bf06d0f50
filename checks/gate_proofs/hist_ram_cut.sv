// ---------------------------------------------------------------------------
// hist_ram_cut.sv : SRAM wrapper cut out of the lane proofs
// ---------------------------------------------------------------------------
// The read data is left undriven. The job drives the open copy's read data
// from the design's copy, and the solver chooses the shared value.
module hist_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);
endmodule
