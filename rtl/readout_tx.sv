// ---------------------------------------------------------------------------
// readout_tx.sv : 16-bit readout transmitter on clk_rd
// ---------------------------------------------------------------------------
module readout_tx
  import sqm_cfg_pkg::*;
(
  input  logic                  clk_rd,
  input  logic                  rst_n,
  input  logic                  out_rst_n,
  input  logic                  scan_en,

  // Packet buffer in the clk domain
  input  logic [TX_PTR_W-1:0]   write_ptr,
  input  logic [TX_ENTRY_W-1:0] entry,
  output logic [TX_PTR_W-1:0]   read_ptr,

  // Output registers
  output logic                  rd_valid,
  output logic                  rd_first,
  output logic [15:0]           rd_data
);

  // clk_rd is clk divided by two from a flop on clk, so every clk_rd edge is
  // a clk edge. The packet buffer, write_ptr and read_ptr cross without
  // synchronizers and every path between the two clocks is timed as a
  // single-cycle path of 8.333 ns. write_ptr moves only where clk_rd falls.
  // An entry is released only after its last word is in rd_data, and the clk
  // side never rewrites an entry being sent.

  logic                clk_tx;
  logic                tx_enable;
  logic [TX_PTR_W-1:0] available;
  logic                sending;
  logic [1:0]          word_index;
  logic                entry_last;
  logic                start;
  logic [15:0]         entry_word;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  // Only the chip reset clears the enable. After an engine reset the output
  // registers still need one edge to return to idle.
  always_ff @(posedge clk_rd or negedge out_rst_n) begin
    if (!out_rst_n) begin
      tx_enable <= 1'b1;
    end else begin
      tx_enable <= (available != '0) || sending || rd_valid;
    end
  end

  clock_gate u_cg (
    .clk_in      (clk_rd),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .clk_out     (clk_tx)
  );

  // -------------------------------------------------------------------------
  // Word sequencer
  // -------------------------------------------------------------------------
  assign available  = write_ptr - read_ptr;
  assign entry_last = entry[TX_ENTRY_W-1];

  // A packet starts once its header and first word are buffered and the bus
  // has been idle for a cycle
  assign start      = !sending && !rd_valid && (available >= TX_PTR_W'(2));

  always_comb begin
    unique case (word_index)
      2'd0:    entry_word = entry[63:48];
      2'd1:    entry_word = entry[47:32];
      2'd2:    entry_word = entry[31:16];
      default: entry_word = entry[15:0];
    endcase
  end

  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      word_index <= '0;
      read_ptr   <= '0;
    end else if (!sending) begin
      word_index <= '0;
      if (start) begin
        sending  <= 1'b1;
        read_ptr <= read_ptr + 1'b1;
      end
    end else if (available != '0) begin
      word_index <= word_index + 1'b1;
      if (word_index == 2'd3) begin
        read_ptr <= read_ptr + 1'b1;
        sending  <= !entry_last;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  // An engine reset stops the sequencer and empties the buffer, and rd_valid
  // then falls on the next clk_rd edge. Only the chip reset clears these
  // registers directly.
  always_ff @(posedge clk_tx or negedge out_rst_n) begin
    if (!out_rst_n) begin
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_data  <= '0;
    end else if (!sending) begin
      rd_valid <= start;
      rd_first <= start;
      rd_data  <= start ? entry[15:0] : '0;
    end else begin
      rd_valid <= (available != '0);
      rd_first <= 1'b0;
      rd_data  <= (available != '0) ? entry_word : '0;
    end
  end

endmodule
