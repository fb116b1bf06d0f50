// ---------------------------------------------------------------------------
// readout_cycles.sv : probe of the dump and block cycles of the readout
// ---------------------------------------------------------------------------
// Bound into the RTL beside the top-level testbench by
// tests/cases/probe/readout_cycles.py, which reads the lines that it prints.
// Each line gives the time of the clk rising edge, or for the two LAUNCH
// lines the transmitter's gated clk_rd edge (clk_tx, the clock of its
// sequencer and output registers), at which the event was seen, that is the
// edge that ends the cycle in which it held:
//   PROBE M_END        a channel's S0 cycle with the sample at which it wraps
//   PROBE PULSE_END    a dump pulse reaching the readout
//   PROBE CAPTURE_END  a dump's header entering the packet buffer
//   PROBE BLKHDR_END   a histogram block's header entering the packet buffer
//   PROBE LAUNCH_HDR   the clk_tx edge that launches a packet's header
//   PROBE LAUNCH_LAST  the clk_tx edge that launches a packet's last word
// It checks nothing and changes nothing.

module probe_state (
  input logic       clk,
  input logic       dump,
  input logic [1:0] slot
);
  always @(posedge clk) if (dump) $display("PROBE M_END %0t %m slot %0d", $time, slot);
endmodule

module probe_readout
  import sqm_cfg_pkg::*;
(
  input logic              clk,
  input logic [NUM_CH-1:0] dump_pulse,
  input logic              dump_capture,
  input logic              header_write,
  input logic [CH_W-1:0]   block_ch,
  input logic [CH_W-1:0]   dump_ch,
  input logic [NUM_CH-1:0] dump_pending
);
  always @(posedge clk) begin
    if (|dump_pulse) $display("PROBE PULSE_END %0t %h", $time, dump_pulse);
    if (dump_capture) $display("PROBE CAPTURE_END %0t ch %0d", $time, dump_ch);
    if (header_write && !dump_capture)
      $display("PROBE BLKHDR_END %0t ch %0d pending %h", $time, block_ch, dump_pending);
  end
endmodule

// The launch lines take the gated clock: from an idle bus, start is high one
// clk_rd period before the gate passes an edge, and the header leaves only at
// an edge that the gate passes.
module probe_transmitter
  import sqm_cfg_pkg::*;
(
  input logic                clk_tx,
  input logic                start,
  input logic                sending,
  input logic [TX_PTR_W-1:0] available,
  input logic [1:0]          word_index,
  input logic                entry_last
);
  always @(posedge clk_tx) begin
    if (start) $display("PROBE LAUNCH_HDR %0t", $time);
    if (sending && available != '0 && word_index == 2'd3 && entry_last) $display("PROBE LAUNCH_LAST %0t", $time);
  end
endmodule

bind channel_state probe_state u_probe_state (.clk(clk), .dump(dump), .slot(slot));
bind readout probe_readout u_probe_readout (.clk(clk), .dump_pulse(dump_pulse), .dump_capture(dump_capture),
  .header_write(header_write), .block_ch(block_ch), .dump_ch(dump_ch), .dump_pending(dump_pending));
bind readout_tx probe_transmitter u_probe_transmitter (.clk_tx(clk_tx), .start(start), .sending(sending),
  .available(available), .word_index(word_index), .entry_last(entry_last));
