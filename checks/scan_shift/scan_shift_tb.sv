// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int SEARCH     = 16;

  // =========================================================================
  // Chip and its pins
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  adc_i;
  wire         rd_clk;
  wire         rd_valid;
  wire         rd_first;
  wire         ring_dout;
  wire  [15:0] rd_data;

  sqm_chip u_chip (
    .clk       (clk),
    .rst_n     (rst_n),
    .epoch     (1'b0),
    .ring_clk  (1'b0),
    .ring_din  (1'b0),
    .ring_load (1'b0),
    .ring_dout (ring_dout),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (1'b0),
    .adc_i     (adc_i),
    .adc_q     (8'h00),
    .rd_clk    (rd_clk),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data)
  );

  // =========================================================================
  // Chain lengths and patterns
  // =========================================================================

  int   length   [CHAINS];
  bit   invert   [CHAINS];
  logic stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   longest;
  int   total;

  task automatic read_chains();
    int value;
    int flag;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      flag  = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0)
        $fatal(1, "shift: no length for chain %0d", chain);
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), flag));
      length[chain] = value;
      invert[chain] = flag != 0;
      if (value > longest)
        longest = value;
    end
    total = 3 * longest;
    if (total > MAX_CYCLES)
      $fatal(1, "shift: chains of %0d flops exceed the testbench", longest);
  endtask

  // Each chain gets its own stretch of one 23-bit maximal sequence, so that
  // chains and positions are told apart, followed by 0011 runs as long as
  // the longest chain.
  task automatic make_patterns();
    logic [22:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 23'h2A5F31 ^ (23'h0B3C97 * (chain + 1));
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < longest) begin
          stimulus[chain][cycle] = state[22];
          state = {state[21:0], state[22] ^ state[17]};
        end else if (cycle < 2 * longest) begin
          stimulus[chain][cycle] = ((cycle - longest) % 4) >= 2;
        end else begin
          stimulus[chain][cycle] = state[22];
          state = {state[21:0], state[22] ^ state[17]};
        end
      end
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  // Scan inputs change 10 ns after the falling edge, so that the
  // falling-edge flops at the chain heads take their own cycle and a chain
  // of L flops shows its input exactly L cycles later.
  initial begin
    read_chains();
    make_patterns();

    clk       = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    adc_i     = '0;
    #25;

    for (int cycle = 0; cycle < total; cycle++) begin
      clk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = rd_data[chain];
      #15;
      clk = 1'b0;
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        adc_i[chain] = stimulus[chain][cycle];
      #15;
    end

    check();
    $finish;
  end

  // =========================================================================
  // Comparison
  // =========================================================================

  function automatic int agreement(int chain, int latency);
    int count = 0;
    for (int cycle = latency; cycle < total; cycle++) begin
      if (observed[chain][cycle] === (stimulus[chain][cycle - latency] ^ invert[chain]))
        count++;
    end
    return count;
  endfunction

  task automatic check();
    int failed   = 0;
    int compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors  = 0;
      int unknown = 0;
      int first   = -1;
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        logic expected = stimulus[chain][cycle - length[chain]] ^ invert[chain];
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        if (observed[chain][cycle] !== expected) begin
          errors++;
          if (first < 0)
            first = cycle;
        end
      end
      compared += total - length[chain];
      if (errors == 0) begin
        $display("shift chain %0d: %0d flops, %0d bits out, no error", chain, length[chain],
                 total - length[chain]);
      end else begin
        int best       = 0;
        int best_count = -1;
        failed++;

        // Nearby lengths tell a lost or added position from bad data
        for (int latency = length[chain] - SEARCH; latency <= length[chain] + SEARCH; latency++) begin
          int count;
          if (latency < 1)
            continue;
          count = agreement(chain, latency);
          if (count > best_count) begin
            best       = latency;
            best_count = count;
          end
        end
        $error("shift chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d, best match %0d flops (%0d of %0d bits)",
               chain, length[chain], errors, total - length[chain], unknown, first,
               best, best_count, total - best);
      end
    end
    if (failed == 0)
      $display("shift: PASS, %0d chains, %0d bits compared, %0d cycles", CHAINS, compared, total);
    else
      $error("shift: FAIL, %0d of %0d chains wrong", failed, CHAINS);
  endtask

endmodule
