// ---------------------------------------------------------------------------
// fourstate_tb.sv : no unknown chip output after rst_n
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb #(
  parameter real CLK_PERIOD_NS = 8.333,
  parameter real ADC_PERIOD_NS = 33.999
);

  localparam real RING_PERIOD_NS = 100.0;
  localparam real RESET_START_NS = 100.0;
  localparam real RESET_NS       = 200.0;
  localparam real END_NS         = 10000.0;
  localparam int  RING_BITS      = 48;
  localparam int  REPORT_LIMIT   = 5;

  // =========================================================================
  // Chip and its pins
  // =========================================================================

  logic        clk       = 1'b0;
  logic        adc_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        ring_din  = 1'b0;
  logic [7:0]  adc_i     = '0;
  logic [7:0]  adc_q     = '0;
  wire         rd_clk;
  wire         rd_valid;
  wire         rd_first;
  wire         ring_dout;
  wire  [15:0] rd_data;

  sqm_chip u_chip (
    .clk       (clk),
    .rst_n     (rst_n),
    .epoch     (1'b0),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_load (1'b0),
    .ring_dout (ring_dout),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .rd_clk    (rd_clk),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data)
  );

  // =========================================================================
  // Clocks and inputs
  // =========================================================================

  // The three clocks start at once and run through the reset
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  always #(ADC_PERIOD_NS / 2.0) adc_clk = !adc_clk;

  always #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  always @(negedge adc_clk) begin
    adc_i <= adc_i + 8'd37;
    adc_q <= adc_q - 8'd59;
  end

  logic [15:0] ring_pattern = 16'hACE1;

  always @(negedge ring_clk) begin
    ring_pattern <= {ring_pattern[14:0], ring_pattern[15] ^ ring_pattern[13] ^ ring_pattern[12] ^ ring_pattern[10]};
    ring_din     <= ring_pattern[15];
  end

  // The chip starts unknown, then rst_n is held low for its minimum length
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  end

  // =========================================================================
  // Checks
  // =========================================================================

  // rd_valid, rd_first, rd_data and rd_clk come from registers that rst_n
  // clears, so they must be known from the release of rst_n on. ring_dout
  // has no reset by design. It is the last of the 48 shift flops, which
  // shift whether or not the chip is in reset, so it is known once 48 known
  // bits of ring_din have been shifted in.
  bit reset_done   = 1'b0;
  bit ring_done    = 1'b0;
  int errors       = 0;
  int rd_clk_edges = 0;
  int reported [string];

  initial begin
    #(RESET_START_NS + RESET_NS);
    reset_done = 1'b1;
  end

  // ring_din carries known bits from the start
  initial begin
    repeat (RING_BITS) @(posedge ring_clk);
    #1;
    ring_done = 1'b1;
    $display("fourstate: %0d known ring bits shifted in at %0.1f ns", RING_BITS, $realtime);
  end

  always @(posedge rd_clk)
    if (reset_done)
      rd_clk_edges++;

  task automatic flag(string name, string value);
    errors++;
    if (!reported.exists(name))
      reported[name] = 0;
    reported[name]++;
    if (reported[name] <= REPORT_LIMIT)
      $error("fourstate: %s is %s at %0.1f ns", name, value, $realtime);
  endtask

  task automatic check_outputs();
    if (reset_done) begin
      if ($isunknown(rd_valid))
        flag("rd_valid", $sformatf("%b", rd_valid));
      if ($isunknown(rd_first))
        flag("rd_first", $sformatf("%b", rd_first));
      if ($isunknown(rd_clk))
        flag("rd_clk", $sformatf("%b", rd_clk));
      if ($isunknown(rd_data))
        flag("rd_data", $sformatf("%b", rd_data));
    end
    if (ring_done && $isunknown(ring_dout))
      flag("ring_dout", $sformatf("%b", ring_dout));
  endtask

  // Every change of an output, and a look every nanosecond for one that
  // was unknown before its time and never changed
  always @(rd_valid, rd_first, rd_clk, rd_data, ring_dout)
    check_outputs();

  always #1 check_outputs();

  // =========================================================================
  // Result
  // =========================================================================

  initial begin
    #(END_NS);
    if (rd_clk_edges == 0)
      $error("fourstate: rd_clk never rose after rst_n");
    else if (errors == 0)
      $display("fourstate: PASS at clk %0.3f ns and adc_clk %0.3f ns, outputs known from %0.1f ns, ring_dout after %0d ring_clk edges, %0d rd_clk cycles to %0.1f ns",
               CLK_PERIOD_NS, ADC_PERIOD_NS, RESET_START_NS + RESET_NS, RING_BITS, rd_clk_edges, $realtime);
    else
      $error("fourstate: FAIL, %0d unknown output values", errors);
    $finish;
  end

endmodule
