// ---------------------------------------------------------------------------
// ring_neighbour.sv : modelled neighbour chip on the register ring
// ---------------------------------------------------------------------------
module ring_neighbour
  import sqm_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_load,
  input  logic ring_din,
  output logic ring_dout,
  input  logic answering,
  input  logic restart
);

  // Response after four load edges, as a chip at the worst case of its handshake
  localparam int ANSWER_EDGES = 4;

  logic [47:0] stage;
  logic [47:0] response;
  logic [31:0] scratch;
  logic [31:0] scratch_next;
  logic        first_command;
  logic        load_seen;
  int          edges_left;

  assign ring_dout = stage[47];

  initial begin
    stage         = '0;
    response      = '0;
    scratch       = '0;
    scratch_next  = '0;
    first_command = 1'b1;
    load_seen     = 1'b0;
    edges_left    = 0;
  end

  // Restart clears the register side only, the stage keeps shifting
  always @(posedge ring_clk or posedge restart) begin
    if (restart) begin
      scratch       <= '0;
      first_command <= 1'b1;
      load_seen     <= 1'b0;
      edges_left    <= 0;
    end else if (!ring_load) begin
      stage      <= {stage[46:0], ring_din};
      load_seen  <= 1'b0;
      edges_left <= 0;
    end else if (!load_seen) begin
      load_seen <= 1'b1;
      if (answering) begin
        scratch_next   = scratch;
        response      <= neighbour_answer(stage, first_command, scratch_next);
        scratch       <= scratch_next;
        first_command <= 1'b0;
        edges_left    <= ANSWER_EDGES;
      end
    end else if (edges_left == 1) begin
      stage      <= response;
      edges_left <= 0;
    end else if (edges_left > 1) begin
      edges_left <= edges_left - 1;
    end
  end

endmodule
