// ---------------------------------------------------------------------------
// sqm_chip_tb.sv : self-checking top-level testbench of sqm_chip
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sqm_chip_tb;

  import sqm_regs_pkg::*;
  import sqm_tb_pkg::*;

  // =========================================================================
  // Ports and clocks
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        epoch;
  logic        ring_clk;
  logic        ring_load;
  logic        test_mode;
  logic        scan_en;
  logic        adc_clk;
  logic [7:0]  adc_i;
  logic [7:0]  adc_q;
  wire         rd_clk;
  wire         rd_valid;
  wire         rd_first;
  wire  [15:0] rd_data;
  wire         dut_ring_din;
  wire         dut_ring_dout;

  string       test_name;
  logic        verbose;
  real         clk_period_ns;
  int          clk_period_ps;
  int          slot_ps;
  real         full_rate_msps;
  real         rd_period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  logic        clk_hold;
  real         ring_skew_ns;

  initial begin
    clk           = 1'b0;
    rst_n         = 1'b1;
    epoch         = 1'b0;
    ring_clk      = 1'b0;
    ring_load     = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    adc_clk       = 1'b0;
    adc_i         = '0;
    adc_q         = '0;
    clk_hold      = 1'b0;
    ring_skew_ns  = 0.0;
    clk_period_ns = 8.333;
    test_name     = "workload";
    verbose       = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps  = $rtoi(clk_period_ns * 1000.0 + 0.5);
    slot_ps        = 4 * clk_period_ps;
    full_rate_msps = 1.0e6 / slot_ps;
    rd_period_ns   = 2 * clk_period_ps / 1000.0;
    clk_high_ns    = half_period_ns(clk_period_ps);
    clk_low_ns     = clk_period_ns - clk_high_ns;
  end

  // Half periods in whole picoseconds, so that two halves make the period
  function automatic real half_period_ns(input int period_ps);
    return (period_ps / 2) / 1000.0;
  endfunction

  // Times that follow clk
  function automatic real cycles_ns(input real cycles);
    return cycles * clk_period_ps / 1000.0;
  endfunction

  // A slot is four clk cycles, and parts are millionths of a slot
  function automatic int slot_parts_ps(input int parts);
    return int'((longint'(slot_ps) * parts + 500_000) / 1_000_000);
  endfunction

  // A sample period of 0 is one slot exactly, the rate of the engine
  function automatic int sample_period_ps(input int parts);
    return parts == 0 ? slot_ps : slot_parts_ps(parts);
  endfunction

  // The rated sample clock runs 30 ppm slower than one slot, so that its
  // edges drift slowly against clk. A burst at 0.3 slots overfills the FIFO.
  localparam int RATED_PERIOD = 1_000_030;
  localparam int BURST_PERIOD = 300_000;

  // ring_clk runs at 10 MHz whatever the clk period
  localparam int RING_PERIOD_PS = 100_000;

  // Core clock, stopped low while clk_hold is set
  initial begin
    #1;
    forever begin
      if (clk_hold)
        wait (!clk_hold);
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Ring clock, 10 MHz with an optional one-time phase shift
  initial begin
    forever begin
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b0;
      if (ring_skew_ns > 0.0) begin
        #(ring_skew_ns);
        ring_skew_ns = 0.0;
      end
    end
  end

  // =========================================================================
  // Chip and ring chain
  // =========================================================================

  logic       chain_mode;
  int         chain_length;
  int         dut_position;
  logic       host_din;
  wire        host_dout;
  wire [3:0]  neighbour_dout;
  logic [3:0] neighbour_answering;
  logic       neighbour_restart;

  task automatic chain_setup();
    chain_mode          = 1'b0;
    chain_length        = 1;
    dut_position        = 0;
    host_din            = 1'b0;
    neighbour_answering = 4'hF;
    neighbour_restart   = 1'b0;
  endtask

  initial
    chain_setup();

  sqm_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .epoch     (epoch),
    .ring_clk  (ring_clk),
    .ring_din  (dut_ring_din),
    .ring_load (ring_load),
    .ring_dout (dut_ring_dout),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .rd_clk    (rd_clk),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data)
  );

  // Chain order from the host: neighbour 0, neighbour 1, chip, neighbour 2, neighbour 3
  ring_neighbour u_neighbour0 (
    .ring_clk  (ring_clk),
    .ring_load (ring_load),
    .ring_din  (host_din),
    .ring_dout (neighbour_dout[0]),
    .answering (neighbour_answering[0]),
    .restart   (neighbour_restart)
  );

  ring_neighbour u_neighbour1 (
    .ring_clk  (ring_clk),
    .ring_load (ring_load),
    .ring_din  (neighbour_dout[0]),
    .ring_dout (neighbour_dout[1]),
    .answering (neighbour_answering[1]),
    .restart   (neighbour_restart)
  );

  ring_neighbour u_neighbour2 (
    .ring_clk  (ring_clk),
    .ring_load (ring_load),
    .ring_din  (dut_ring_dout),
    .ring_dout (neighbour_dout[2]),
    .answering (neighbour_answering[2]),
    .restart   (neighbour_restart)
  );

  ring_neighbour u_neighbour3 (
    .ring_clk  (ring_clk),
    .ring_load (ring_load),
    .ring_din  (neighbour_dout[2]),
    .ring_dout (neighbour_dout[3]),
    .answering (neighbour_answering[3]),
    .restart   (neighbour_restart)
  );

  assign dut_ring_din = chain_mode ? neighbour_dout[1] : host_din;
  assign host_dout    = chain_mode ? neighbour_dout[3] : dut_ring_dout;

  // =========================================================================
  // Errors and the end of a run
  // =========================================================================

  int    error_count;
  string first_error;
  logic  finished;

  initial begin
    error_count = 0;
    first_error = "";
    finished    = 1'b0;
  end

  task automatic finish_run();
    if (finished)
      return;
    gate_finish();
    finished = 1'b1;
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  task automatic note_error(input string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 30)
      $display("ERROR %0.3f us [%s] %s", $realtime / 1000.0, test_name, message);
  endtask

  // The run ends from one process, so that the end of a run is not copied
  // into every place that reports an error
  event too_many_errors;

  always @(too_many_errors)
    finish_run();

  task automatic fail(input string message);
    note_error(message);
    if (error_count >= 30)
      -> too_many_errors;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // =========================================================================
  // Case sets
  // =========================================================================

  // Every clk period has its own case set, clk_<period>ps in the cases
  // folder, whose period_ns.txt states the period that it was written for.
  // $readmemh only warns about a missing file, so the set is checked first.
  string cases_root;
  string case_set;

  task automatic select_case_set();
    string path;
    int    file;
    int    fields;
    real   stated_ns;
    cases_root = test_name == "saturation" ? "build/saturation/cases" : "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_set = $sformatf("%s/clk_%0dps", cases_root, clk_period_ps);
    path     = {case_set, "/period_ns.txt"};
    file     = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("no case set for a clk period of %0.3f ns, %s is missing", clk_period_ns, path));
      return;
    end
    fields = $fscanf(file, "%f", stated_ns);
    $fclose(file);
    if (fields != 1) begin
      abort($sformatf("%s states no clk period", path));
      return;
    end
    if ($rtoi(stated_ns * 1000.0 + 0.5) != clk_period_ps)
      abort($sformatf("case set %s was written for a clk period of %0.3f ns, the bench runs at %0.3f ns",
                      case_set, stated_ns, clk_period_ns));
  endtask

  // Watchdog, set per case and counted from the start of the case
  real watchdog_us;
  real watchdog_base_us;

  initial begin
    watchdog_us      = 3000.0;
    watchdog_base_us = 0.0;
    #1;
    while ($realtime < (watchdog_base_us + watchdog_us) * 1000.0)
      #1000;
    abort($sformatf("watchdog expired after %0.0f us", watchdog_us));
  end

  // =========================================================================
  // Ring host
  // =========================================================================

  // A response is shifted out with the next frame, so each chip keeps the
  // expectation of the frame before until that frame has been shifted.
  logic [47:0] ring_command   [CHAIN_MAX];
  logic [47:0] ring_answer    [CHAIN_MAX];
  logic [47:0] expect_now     [CHAIN_MAX];
  logic [47:0] expect_now_mask[CHAIN_MAX];
  logic [47:0] expect_now_alt [CHAIN_MAX];
  logic        expect_now_has_alt[CHAIN_MAX];
  logic        expect_now_check[CHAIN_MAX];
  logic [47:0] expect_next    [CHAIN_MAX];
  logic [47:0] expect_next_mask[CHAIN_MAX];
  logic [47:0] expect_next_alt[CHAIN_MAX];
  logic        expect_next_has_alt[CHAIN_MAX];
  logic        expect_next_check[CHAIN_MAX];
  logic        answer_was_alt [CHAIN_MAX];
  int          load_cycles;

  task automatic ring_host_setup();
    load_cycles    = LOAD_CYCLES;
    for (int chip = 0; chip < CHAIN_MAX; chip++) begin
      ring_command[chip]        = '0;
      ring_answer[chip]         = '0;
      expect_now[chip]          = '0;
      expect_now_mask[chip]     = '0;
      expect_now_alt[chip]      = '0;
      expect_now_has_alt[chip]  = 1'b0;
      expect_now_check[chip]    = 1'b0;
      expect_next[chip]         = '0;
      expect_next_mask[chip]    = '0;
      expect_next_alt[chip]     = '0;
      expect_next_has_alt[chip] = 1'b0;
      expect_next_check[chip]   = 1'b0;
      answer_was_alt[chip]      = 1'b0;
    end
  endtask

  initial
    ring_host_setup();

  // Expectation for the command now in ring_command[chip]
  task automatic expect_answer(input int chip, input logic [47:0] value, input logic [47:0] mask);
    expect_next[chip]         = value;
    expect_next_mask[chip]    = mask;
    expect_next_has_alt[chip] = 1'b0;
    expect_next_check[chip]   = 1'b1;
  endtask

  task automatic expect_either(input int chip, input logic [47:0] value, input logic [47:0] mask,
                               input logic [47:0] other);
    expect_answer(chip, value, mask);
    expect_next_alt[chip]     = other;
    expect_next_has_alt[chip] = 1'b1;
  endtask

  task automatic expect_nothing(input int chip);
    expect_next_check[chip]   = 1'b0;
    expect_next_has_alt[chip] = 1'b0;
  endtask

  task automatic check_answers();
    for (int chip = 0; chip < chain_length; chip++) begin
      answer_was_alt[chip] = 1'b0;
      if (expect_now_check[chip]) begin
        if (((ring_answer[chip] ^ expect_now[chip]) & expect_now_mask[chip]) != 48'h0) begin
          if (expect_now_has_alt[chip] && ring_answer[chip] == expect_now_alt[chip])
            answer_was_alt[chip] = 1'b1;
          else
            fail($sformatf("ring answer of chip %0d: expected %012h (mask %012h%s), seen %012h",
                           chip, expect_now[chip], expect_now_mask[chip],
                           expect_now_has_alt[chip] ? $sformatf(" or %012h", expect_now_alt[chip]) : "",
                           ring_answer[chip]));
        end
      end
    end
  endtask

  // Shift the commands in and the previous answers out, most significant bit
  // first. ring_load stays high from the last load until the first bit, so
  // that no edge shifts the answer before it is read.
  task automatic ring_shift();
    for (int chip = chain_length - 1; chip >= 0; chip--) begin
      for (int bit_index = 47; bit_index >= 0; bit_index--) begin
        @(negedge ring_clk);
        ring_load = 1'b0;
        ring_answer[chip][bit_index] = host_dout;
        host_din = ring_command[chip][bit_index];
      end
    end
    check_answers();
    for (int chip = 0; chip < chain_length; chip++) begin
      expect_now[chip]         = expect_next[chip];
      expect_now_mask[chip]    = expect_next_mask[chip];
      expect_now_alt[chip]     = expect_next_alt[chip];
      expect_now_has_alt[chip] = expect_next_has_alt[chip];
      expect_now_check[chip]   = expect_next_check[chip];
    end
  endtask

  task automatic ring_load_pulse(input int cycles);
    @(negedge ring_clk);
    ring_load = 1'b1;
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  task automatic ring_frame();
    ring_shift();
    ring_load_pulse(load_cycles);
  endtask

  // Shift zeros without a load, so that the last answers are read now
  task automatic ring_flush();
    for (int chip = 0; chip < chain_length; chip++) begin
      ring_command[chip] = '0;
      expect_answer(chip, 48'h0, {48{1'b1}});
    end
    ring_shift();
  endtask

  // Single-chip commands
  task automatic chip_command(input logic [47:0] command, input logic [47:0] value, input logic [47:0] mask);
    note_command(command);
    ring_command[dut_position] = command;
    expect_answer(dut_position, value, mask);
    ring_frame();
  endtask

  task automatic chip_write(input logic [11:0] address, input logic [31:0] data);
    chip_command(ring_write_word(address, data), ring_response(STATUS_DONE, address, 32'h0), {48{1'b1}});
  endtask

  task automatic chip_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    chip_command(ring_read_word(address), ring_response(STATUS_DONE, address, value), {16'hFFFF, mask});
  endtask

  task automatic chip_read(input logic [11:0] address, output logic [3:0] status, output logic [31:0] data);
    ring_command[dut_position] = ring_read_word(address);
    expect_nothing(dut_position);
    ring_frame();
    ring_flush();
    status = ring_answer[dut_position][47:44];
    data   = ring_answer[dut_position][31:0];
    if (ring_answer[dut_position][43:32] != address)
      fail($sformatf("ring read of %03h echoed address %03h", address, ring_answer[dut_position][43:32]));
  endtask

  task automatic chip_read_done(input logic [11:0] address, output logic [31:0] data);
    logic [3:0] status;
    chip_read(address, status, data);
    if (status != STATUS_DONE)
      fail($sformatf("ring read of %03h answered status %h", address, status));
  endtask

  // =========================================================================
  // Sample stream
  // =========================================================================

  // Entry: [16] mark, [15:8] Q, [7:0] I. A sample is captured at the edge
  // after its data is set and written into the FIFO at the edge after that.
  localparam int MARK_EDGES = 3;

  logic [19:0] stream       [STREAM_MAX];
  realtime     sent_time    [STREAM_MAX];
  int          stream_sent;
  longint      edges_sent;
  logic        player_busy;
  int          player_period_ps;
  int          epoch_hold;
  int          epoch_width;
  logic        epoch_forced;

  task automatic stream_setup();
    player_period_ps = sample_period_ps(RATED_PERIOD);
    stream_sent  = 0;
    edges_sent   = 0;
    player_busy  = 1'b0;
    epoch_hold   = 0;
    epoch_width  = 4;
    epoch_forced = 1'b0;
    for (int index = 0; index < STREAM_MAX; index++) begin
      stream[index]    = '0;
      sent_time[index] = 0;
    end
  endtask

  initial
    stream_setup();

  // The epoch rises between the third and the second edge before the marked
  // sample's edge, so that its synchronizer output rises at the edge before.
  // It stays high for epoch_width edges. The period is given in parts of a
  // slot.
  task automatic play(input int first, input int count, input int period);
    real high_ns;
    real low_ns;
    int  period_ps;
    period_ps   = sample_period_ps(period);
    high_ns     = half_period_ns(period_ps);
    low_ns      = period_ps / 1000.0 - high_ns;
    player_busy      = 1'b1;
    player_period_ps = period_ps;
    for (int index = first; index < first + count; index++) begin
      adc_i = stream[index][7:0];
      adc_q = stream[index][15:8];
      if (epoch_forced) begin
        epoch_hold = 0;
      end else if (index + MARK_EDGES - 1 < STREAM_MAX && stream[index + MARK_EDGES - 1][16]) begin
        epoch      = 1'b1;
        epoch_hold = epoch_width;
      end else if (epoch_hold > 0) begin
        epoch_hold--;
        if (epoch_hold == 0)
          epoch = 1'b0;
      end
      #(low_ns) adc_clk = 1'b1;
      sent_time[index] = $realtime;
      stream_sent      = index + 1;
      edges_sent++;
      #(high_ns) adc_clk = 1'b0;
    end
    player_busy = 1'b0;
  endtask

  task automatic play_background(input int first, input int count, input int period);
    player_busy = 1'b1;
    fork
      play(first, count, period);
    join_none
  endtask

  task automatic wait_player();
    while (player_busy)
      @(negedge adc_clk);
  endtask

  // Constant samples at a given rate, for runs without a stream file
  task automatic play_constant(input logic [7:0] value_i, input logic [7:0] value_q, input int count,
                               input int period);
    real high_ns;
    real low_ns;
    high_ns = half_period_ns(sample_period_ps(period));
    low_ns  = sample_period_ps(period) / 1000.0 - high_ns;
    adc_i   = value_i;
    adc_q   = value_q;
    repeat (count) begin
      #(low_ns) adc_clk = 1'b1;
      edges_sent++;
      #(high_ns) adc_clk = 1'b0;
    end
  endtask

  logic constant_stream_on;
  int   constant_period;

  task automatic constant_stream_setup();
    constant_stream_on = 1'b0;
    constant_period    = RATED_PERIOD;
  endtask

  initial
    constant_stream_setup();

  task automatic constant_stream_start(input int period);
    constant_period    = period;
    constant_stream_on = 1'b1;
    fork
      while (constant_stream_on)
        play_constant(8'd5, 8'd3, 1, constant_period);
    join_none
  endtask

  task automatic constant_stream_stop();
    constant_stream_on = 1'b0;
    #(sample_period_ps(constant_period) / 1000.0 * 2);
  endtask

  // =========================================================================
  // Readout monitor
  // =========================================================================

  logic [63:0]  expected_frame [FRAME_MAX * FRAME_STRIDE];
  logic [127:0] expected_dump  [DUMP_MAX];
  logic [95:0]  candidate      [CAND_MAX];
  int           candidate_match[8];

  logic         monitor_on;
  logic         compare_frames;
  logic         cut_allowed;
  int           cuts_seen;
  int           frames_expected;
  int           frame_index;
  int           frames_complete;
  int           frames_cut;
  int           next_block;
  int           frame_generation;
  int           frame_errors;
  int           generation;
  realtime      generation_time;
  logic [15:0]  packet [BLOCK_LENGTH];
  int           packet_words;
  int           packet_length_now;
  logic         gap_needed;
  realtime      packet_start;
  int           block_headers;
  realtime      block_time [LOG_MAX];
  int           dumps_logged;
  int           log_channel [LOG_MAX];
  int           log_sequence[LOG_MAX];
  int           log_generation[LOG_MAX];
  logic         log_generation_loose[LOG_MAX];
  logic [31:0]  log_i [LOG_MAX];
  logic [31:0]  log_q [LOG_MAX];
  realtime      log_time [LOG_MAX];
  int           last_sequence [NUM_CH];
  int           last_generation[NUM_CH];
  logic         gap_allowed[NUM_CH];
  logic         dumps_enabled;
  logic         dump_latency_check;

  task automatic monitor_setup();
    monitor_on         = 1'b0;
    compare_frames     = 1'b0;
    cut_allowed        = 1'b0;
    cuts_seen          = 0;
    frames_expected    = 0;
    frame_index        = 0;
    frames_complete    = 0;
    frames_cut         = 0;
    next_block         = 0;
    frame_generation   = 0;
    frame_errors       = 0;
    generation         = 0;
    generation_time    = 0;
    packet_words       = 0;
    packet_length_now  = 0;
    gap_needed         = 1'b0;
    packet_start       = 0;
    block_headers      = 0;
    dumps_logged       = 0;
    dump_latency_check = 1'b0;
    for (int index = 0; index < BLOCK_LENGTH; index++)
      packet[index] = '0;
    for (int index = 0; index < FRAME_MAX * FRAME_STRIDE; index++)
      expected_frame[index] = '0;
    for (int index = 0; index < DUMP_MAX; index++)
      expected_dump[index] = '0;
    for (int index = 0; index < CAND_MAX; index++)
      candidate[index] = '0;
    for (int index = 0; index < 8; index++)
      candidate_match[index] = -1;
    for (int index = 0; index < LOG_MAX; index++) begin
      block_time[index]           = 0;
      log_channel[index]          = 0;
      log_sequence[index]         = 0;
      log_generation[index]       = 0;
      log_generation_loose[index] = 1'b0;
      log_i[index]                = '0;
      log_q[index]                = '0;
      log_time[index]             = 0;
    end
    dumps_enabled = 1'b0;
    for (int channel = 0; channel < NUM_CH; channel++) begin
      last_sequence[channel]   = -1;
      last_generation[channel] = -1;
      gap_allowed[channel]     = 1'b1;
    end
  endtask

  initial
    monitor_setup();

  // Engine resets start a new generation of sequence numbers. A packet that
  // ends within 120 clk cycles of the reset's load may belong to either side.
  task automatic new_generation();
    generation++;
    generation_time = $realtime;
  endtask

  function automatic logic generation_loose();
    return $realtime - generation_time < cycles_ns(120);
  endfunction

  task automatic check_block();
    int          channel;
    int          base;
    logic [63:0] word;
    logic [15:0] header;
    int          mismatches;
    channel = packet[0][12:8];
    if (next_block != 0 && frame_generation != generation) begin
      frame_index++;
      frames_cut++;
      next_block = 0;
    end
    if (next_block == 0)
      frame_generation = generation;
    if (frame_index >= frames_expected) begin
      fail($sformatf("histogram block of channel %0d in frame %0d, which the model does not produce",
                     channel, frame_index));
      return;
    end
    if (channel != next_block)
      fail($sformatf("frame %0d: block of channel %0d where channel %0d was due", frame_index, channel, next_block));
    base       = frame_index * FRAME_STRIDE + channel * BLOCK_STRIDE;
    header     = expected_frame[base + HEADER_SLOT][15:0];
    mismatches = 0;
    if (packet[0] != header) begin
      fail($sformatf("frame %0d channel %0d: header %04h, model %04h", frame_index, channel, packet[0], header));
      mismatches++;
    end
    for (int address = 0; address < HIST_WORDS; address++) begin
      word = expected_frame[base + address];
      if ({packet[1 + 4 * address], packet[2 + 4 * address], packet[3 + 4 * address], packet[4 + 4 * address]}
          != word) begin
        mismatches++;
        if (frame_errors < 12)
          fail($sformatf("frame %0d channel %0d word %0d: I %08h Q %08h, model I %08h Q %08h",
                         frame_index, channel, address,
                         {packet[1 + 4 * address], packet[2 + 4 * address]},
                         {packet[3 + 4 * address], packet[4 + 4 * address]}, word[63:32], word[31:0]));
        frame_errors++;
      end
    end
    if (mismatches > 0 && frame_errors >= 12)
      fail($sformatf("frame %0d channel %0d: %0d words differ from the model", frame_index, channel, mismatches));
    next_block = channel + 1;
    if (next_block == NUM_CH) begin
      next_block = 0;
      frame_index++;
      frames_complete++;
    end
  endtask

  task automatic log_dump();
    int   channel;
    int   sequence_number;
    int   expected_sequence;
    logic flag;
    channel         = packet[0][12:8];
    sequence_number = packet[0][7:0];
    flag            = packet[0][13];
    if (dumps_logged >= LOG_MAX) begin
      fail("dump log full");
      return;
    end
    if (channel >= NUM_CH) begin
      fail($sformatf("dump of channel %0d", channel));
      return;
    end
    log_channel[dumps_logged]          = channel;
    log_sequence[dumps_logged]         = sequence_number;
    log_generation[dumps_logged]       = generation;
    log_generation_loose[dumps_logged] = generation_loose();
    log_i[dumps_logged]                = {packet[1], packet[2]};
    log_q[dumps_logged]                = {packet[3], packet[4]};
    log_time[dumps_logged]             = packet_start;
    dumps_logged++;

    // The flag tells that a pending dump was overwritten, so a sequence
    // number was skipped. Dumps made while DUMP_EN is 0 are never pending and
    // leave a gap without the flag.
    if (!generation_loose()) begin
      if (last_generation[channel] != generation)
        expected_sequence = 0;
      else
        expected_sequence = (last_sequence[channel] + 1) % 256;
      if (flag && sequence_number == expected_sequence)
        fail($sformatf("dump of channel %0d sequence %0d: flag without a skipped sequence", channel,
                       sequence_number));
      if (!flag && sequence_number != expected_sequence && !gap_allowed[channel])
        fail($sformatf("dump of channel %0d sequence %0d after sequence %0d without the flag", channel,
                       sequence_number, last_generation[channel] == generation ? last_sequence[channel] : -1));
    end
    last_sequence[channel]   = sequence_number;
    last_generation[channel] = generation;
    gap_allowed[channel]     = !dumps_enabled;
  endtask

  // CTRL.DUMP_EN as the bench wrote it
  task automatic note_command(input logic [47:0] command);
    if (command[47:44] == OP_WRITE && command[43:32] == ADDR_CTRL) begin
      dumps_enabled = command[CTRL_DUMP_EN_LSB];
      if (!dumps_enabled)
        for (int channel = 0; channel < NUM_CH; channel++)
          gap_allowed[channel] = 1'b1;
    end
  endtask

  task automatic end_packet();
    if (verbose)
      $display("INFO %0.3f us packet %04h, %0d words", packet_start / 1000.0, packet[0], packet_words);
    if (packet[0][15:14] == KIND_HIST) begin
      if (compare_frames)
        check_block();
      else
        count_block();
    end else begin
      log_dump();
    end
  endtask

  // Without a model, blocks are only checked for their order
  task automatic count_block();
    int channel;
    channel = packet[0][12:8];
    if (next_block != 0 && frame_generation != generation)
      next_block = 0;
    if (next_block == 0)
      frame_generation = generation;
    if (channel != next_block)
      fail($sformatf("block of channel %0d where channel %0d was due", channel, next_block));
    next_block = channel + 1;
    if (next_block == NUM_CH) begin
      next_block = 0;
      frames_complete++;
    end
  endtask

  task automatic cut_packet();
    if (!cut_allowed)
      fail($sformatf("packet with header %04h cut after %0d of %0d words", packet[0], packet_words,
                     packet_length_now));
    cuts_seen++;
    if (packet[0][15:14] == KIND_HIST && (frame_index < frames_expected || !compare_frames)) begin
      frame_index++;
      frames_cut++;
      next_block = 0;
    end
  endtask

  // Words are taken at the rising edge of rd_clk, before the chip changes them
  always @(posedge rd_clk) begin
    if (monitor_on) begin
      if (packet_words > 0) begin
        if (rd_valid && !rd_first) begin
          packet[packet_words] = rd_data;
          packet_words++;
          if (packet_words == packet_length_now) begin
            end_packet();
            packet_words = 0;
            gap_needed   = 1'b1;
          end
        end else begin
          if (rd_first)
            fail($sformatf("rd_first inside a packet after %0d words", packet_words));
          cut_packet();
          packet_words = 0;
          gap_needed   = 1'b0;
        end
      end else if (rd_valid) begin
        if (!rd_first)
          fail($sformatf("rd_valid without rd_first, data %04h", rd_data));
        if (gap_needed)
          fail("no idle cycle between packets");
        packet_length_now = packet_length(rd_data);
        if (packet_length_now == 0) begin
          fail($sformatf("header %04h of an unknown kind", rd_data));
          packet_length_now = DUMP_LENGTH;
        end
        packet[0]    = rd_data;
        packet_words = 1;
        packet_start = $realtime;
        gap_needed   = 1'b0;
        if (rd_data[15:14] == KIND_HIST && block_headers < LOG_MAX) begin
          block_time[block_headers] = $realtime;
          block_headers++;
        end
      end else begin
        gap_needed = 1'b0;
        if (rd_first || rd_data != 16'h0)
          fail($sformatf("idle bus with rd_first %0d rd_data %04h", rd_first, rd_data));
      end
    end
  end

  // rd_valid changes only with a rising edge of clk_rd, also when a soft reset cuts a packet
  realtime last_rd_rise;

  initial
    last_rd_rise = 0;

  always @(posedge rd_clk)
    last_rd_rise = $realtime;

  always @(negedge rd_valid) begin
    if (monitor_on && rst_n && $realtime != last_rd_rise)
      fail($sformatf("rd_valid fell %0.3f ns after the last rising edge of rd_clk", $realtime - last_rd_rise));
  end

  // The bus is quiet while rst_n holds the chip
  always @(negedge rst_n) begin
    if (monitor_on) begin
      #1;
      if (rd_valid !== 1'b0 || rd_first !== 1'b0)
        fail("readout still valid 1 ns into rst_n");
    end
  end

  task automatic print_summary();
    $display("INFO %0d frames (%0d cut), %0d dumps, %0d packets cut, %0d errors", frames_complete, frames_cut,
             dumps_logged, cuts_seen, error_count);
  endtask

  // =========================================================================
  // Expected dumps
  // =========================================================================

  // Entry: [127:120] generation, [119:112] candidate group (FF none),
  // [111:104] candidate, [103:96] channel, [95:88] sequence,
  // [87:64] stream entry that produced it, [63:32] I, [31:0] Q
  int dumps_expected;

  initial
    dumps_expected = 0;

  function automatic logic dump_entry_applies(input int entry, input int log_index, input int gen);
    logic [127:0] item;
    int           group;
    item  = expected_dump[entry];
    group = item[119:112];
    if (item[127:120] != 8'(gen) || item[103:96] != 8'(log_channel[log_index])
        || item[95:88] != 8'(log_sequence[log_index]))
      return 1'b0;
    if (group == 8'hFF)
      return 1'b1;
    return candidate_match[group] == int'(item[111:104]);
  endfunction

  task automatic check_dumps();
    logic         found;
    logic [127:0] item;
    int           entry_index;
    realtime      made;
    int           blocks_between;
    for (int log_index = 0; log_index < dumps_logged; log_index++) begin
      found       = 1'b0;
      entry_index = -1;
      for (int entry = 0; entry < dumps_expected && !found; entry++) begin
        if (dump_entry_applies(entry, log_index, log_generation[log_index])
            || (log_generation_loose[log_index] && dump_entry_applies(entry, log_index,
                                                                      log_generation[log_index] - 1))) begin
          found       = 1'b1;
          entry_index = entry;
        end
      end
      if (!found) begin
        fail($sformatf("dump of channel %0d sequence %0d (generation %0d) at %0.3f us is not in the model",
                       log_channel[log_index], log_sequence[log_index], log_generation[log_index],
                       log_time[log_index] / 1000.0));
        continue;
      end
      item = expected_dump[entry_index];
      if (log_i[log_index] != item[63:32] || log_q[log_index] != item[31:0])
        fail($sformatf("dump of channel %0d sequence %0d: I %08h Q %08h, model I %08h Q %08h",
                       log_channel[log_index], log_sequence[log_index], log_i[log_index], log_q[log_index],
                       item[63:32], item[31:0]));

      // No block may start between 36 cycles after the sample that follows the dump's sample and the dump
      if (dump_latency_check && item[87:64] + 1 < stream_sent) begin
        made           = sent_time[item[87:64] + 1] + cycles_ns(36);
        blocks_between = 0;
        for (int block = 0; block < block_headers; block++)
          if (block_time[block] > made && block_time[block] < log_time[log_index])
            blocks_between++;
        if (blocks_between > 0)
          fail($sformatf("dump of channel %0d sequence %0d waited past %0d block starts", log_channel[log_index],
                         log_sequence[log_index], blocks_between));
      end
    end
  endtask

  function automatic logic dump_seen(input int channel, input int sequence_number, input int gen);
    for (int log_index = 0; log_index < dumps_logged; log_index++)
      if (log_channel[log_index] == channel && log_sequence[log_index] == sequence_number
          && log_generation[log_index] == gen)
        return 1'b1;
    return 1'b0;
  endfunction

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic pin_reset(input real low_ns);
    cut_allowed   = 1'b1;
    dumps_enabled = 1'b0;
    rst_n         = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    new_generation();
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      chip_read_done(ADDR_STATUS, status);
      polls++;
      if (polls > 40)
        abort("clear pass did not finish");
    end while (!status[STATUS_CLEAR_DONE_LSB]);
  endtask

  // Power-on reset, pulsed twice. From a random start, a reset synchronizer
  // whose output is already low gives its domain no falling reset edge, and
  // neither clk_rd nor a stopped adc_clk has an edge during rst_n. adc_clk
  // runs between the pulses, so that every synchronizer output is high after
  // the first and the second reaches every flip-flop as an edge.
  task automatic power_on_reset();
    rst_n = 1'b0;
    #(RST_MIN_NS * 2);
    rst_n = 1'b1;
    play_constant(8'd0, 8'd0, 6, RATED_PERIOD);
    #(RST_MIN_NS * 2);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    start_monitor();
  endtask

  task automatic power_on();
    power_on_reset();
    repeat (3)
      @(posedge ring_clk);
    chip_command(ring_read_word(ADDR_ID), ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0), {48{1'b1}});
    chip_check(ADDR_ID, ID_RESET, 32'hFFFF_FFFF);
  endtask

  // From a random start, a flip-flop on clk_rd whose reset net was already
  // low gets no reset edge and is cleared only at its first clock edges, so
  // the bus is judged from the fourth rising edge of rd_clk on.
  task automatic start_monitor();
    fork
      begin
        repeat (4)
          @(posedge rd_clk);
        #1;
        monitor_on = 1'b1;
      end
    join_none
  endtask

  task automatic wait_frames(input int count, input real limit_us);
    realtime start;
    start = $realtime;
    while (frames_complete + frames_cut < count) begin
      #1000;
      if ($realtime - start > limit_us * 1000.0)
        abort($sformatf("only %0d of %0d frames after %0.0f us", frames_complete + frames_cut, count, limit_us));
    end
  endtask

  task automatic wait_bus_idle(input int quiet_cycles);
    realtime quiet_since;
    quiet_since = $realtime;
    while ($realtime - quiet_since < cycles_ns(quiet_cycles)) begin
      #100;
      if (rd_valid || packet_words > 0)
        quiet_since = $realtime;
    end
  endtask

  // =========================================================================
  // Script runs
  // =========================================================================

  // Line: [95:88] operation, [87:64] a, [63:32] b, [31:0] c
  localparam logic [7:0] S_END          = 8'h00;
  localparam logic [7:0] S_WAIT_NS      = 8'h02;
  localparam logic [7:0] S_RING         = 8'h03;
  localparam logic [7:0] S_RING_AT      = 8'h04;
  localparam logic [7:0] S_POLL         = 8'h05;
  localparam logic [7:0] S_PLAY         = 8'h06;
  localparam logic [7:0] S_PLAY_BG      = 8'h07;
  localparam logic [7:0] S_PLAY_WAIT    = 8'h08;
  localparam logic [7:0] S_CHECK_NOW    = 8'h09;
  localparam logic [7:0] S_WAIT_FRAMES  = 8'h0A;
  localparam logic [7:0] S_DUMP_SEEN    = 8'h0B;
  localparam logic [7:0] S_WINDOW_START = 8'h0C;
  localparam logic [7:0] S_WINDOW_END   = 8'h0D;
  localparam logic [7:0] S_CUT_ALLOW    = 8'h0E;
  localparam logic [7:0] S_CUTS         = 8'h0F;
  localparam logic [7:0] S_FRAMES       = 8'h11;
  localparam logic [7:0] S_IN_READOUT   = 8'h12;
  localparam logic [7:0] S_LATENCY      = 8'h13;
  localparam logic [7:0] S_WATCHDOG     = 8'h15;
  localparam logic [7:0] S_CLK_STOP     = 8'h16;
  localparam logic [7:0] S_CLK_START    = 8'h17;
  localparam logic [7:0] S_STATUS_STEP  = 8'h18;
  localparam logic [7:0] S_EPOCH        = 8'h19;
  localparam logic [7:0] S_EPOCH_WIDTH  = 8'h1A;
  localparam logic [7:0] S_NOW_FLOW     = 8'h1B;
  localparam logic [7:0] S_CLK_STOP_AT  = 8'h1C;
  localparam logic [7:0] S_CLK_RUN      = 8'h1D;
  localparam logic [7:0] S_RING_HELD    = 8'h1E;
  localparam logic [7:0] S_CANCEL_CHECK = 8'h1F;
  localparam logic [7:0] S_ARM_CHECK    = 8'h20;
  localparam logic [7:0] S_SHADOW_CHECK = 8'h21;
  localparam logic [7:0] S_WAIT_SLOTS   = 8'h22;

  logic [95:0] script [SCRIPT_MAX];
  int          now_match [NUM_CH];
  logic [31:0] window_samples;
  logic [31:0] window_drops;
  longint      window_edges;
  int          window_first_entry;

  task automatic script_setup();
    window_samples = '0;
    window_drops   = '0;
    window_edges   = 0;
    window_first_entry = 0;
    for (int index = 0; index < SCRIPT_MAX; index++)
      script[index] = '0;
    for (int channel = 0; channel < NUM_CH; channel++)
      now_match[channel] = -1;
  endtask

  initial
    script_setup();

  task automatic load_case();
    string folder;
    folder = {case_set, "/", test_name, "/"};
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "stream.hex"}, stream);
    $readmemh({folder, "frames.hex"}, expected_frame);
    $readmemh({folder, "dumps.hex"}, expected_dump);
    $readmemh({folder, "candidates.hex"}, candidate);
    if (script[0][95:88] != S_WATCHDOG)
      abort({"no script in ", folder});
  endtask

  // A command in a frame with clk held, which then runs a number of cycles.
  // c holds the cycles in [7:0] and the mask of read data in [31:8].
  task automatic script_ring_held(input logic [23:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [3:0]  op;
    logic [3:0]  status;
    logic [11:0] address;
    logic [47:0] mask;
    op      = a[19:16];
    status  = a[23:20];
    address = a[11:0];
    mask    = {16'hFFFF, (op == OP_READ && status == STATUS_DONE) ? {8'h0, c[31:8]} : 32'hFFFF_FFFF};
    ring_command[dut_position] = {op, address, (op == OP_WRITE) ? b : 32'h0};
    note_command(ring_command[dut_position]);
    expect_answer(dut_position, {status, address, (op == OP_READ && status == STATUS_DONE) ? b : 32'h0}, mask);
    ring_frame_held(int'(c[7:0]));
    if (op == OP_WRITE && address == ADDR_SOFT_RESET && b[SOFT_RESET_ENGINE_LSB] && status == STATUS_DONE)
      new_generation();
  endtask

  // A cancel swept over the cycles around a marked sample. Each step loads
  // the channels whose sample came before the cancel, so in every lane the
  // loaded channels are the first slots, the same in all lanes, and a later
  // cancel never loads fewer. One step apart, the cancel moves one cycle, so
  // every partial outcome appears exactly once.
  int cancel_outcome[$];
  int cancel_first_load = -1;

  task automatic script_cancel_check(input logic [NUM_CH - 1:0] mask, input int step, input logic last);
    int loaded_top;
    int unloaded_bottom;
    int seen[5];
    loaded_top      = -1;
    unloaded_bottom = 4;
    for (int channel = 0; channel < NUM_CH; channel++) begin
      if (!mask[channel])
        continue;
      if (now_match[channel] == 1 && channel % 4 > loaded_top)
        loaded_top = channel % 4;
      if (now_match[channel] == 0 && channel % 4 < unloaded_bottom)
        unloaded_bottom = channel % 4;
    end
    if (loaded_top >= unloaded_bottom)
      fail($sformatf("cancel step %0d: slot %0d loaded and slot %0d not", step, loaded_top, unloaded_bottom));
    if (cancel_outcome.size() > 0 && loaded_top < cancel_outcome[cancel_outcome.size() - 1])
      fail($sformatf("cancel step %0d loaded up to slot %0d, an earlier cancel up to slot %0d", step, loaded_top,
                     cancel_outcome[cancel_outcome.size() - 1]));
    cancel_outcome.push_back(loaded_top);
    for (int channel = 0; channel < NUM_CH; channel++)
      now_match[channel] = -1;
    if (!last)
      return;
    for (int index = 0; index < 5; index++)
      seen[index] = 0;
    foreach (cancel_outcome[index])
      seen[cancel_outcome[index] + 1]++;
    $display("INFO cancel sweep: %0d steps loaded no slot, %0d slot 0, %0d slots 0-1, %0d slots 0-2, %0d all",
             seen[0], seen[1], seen[2], seen[3], seen[4]);
    if (seen[0] == 0 || seen[4] == 0 || seen[1] != 1 || seen[2] != 1 || seen[3] != 1)
      fail("cancel sweep: the outcomes do not step through the four slots one cycle at a time");
    cancel_first_load = seen[0];
  endtask

  // A second arm swept over the marked sample of armed channels. Each step
  // leaves every channel of the mask armed or every one disarmed, and once
  // a step leaves them armed, every later one does. The sweeps run in the
  // same cycles as the cancel sweep, whose first loading step executes in
  // the slot-0 S0 cycle, two cycles after the pop cycle. The step two
  // before it is the first armed one, and it and the three after it bring
  // the arm to the slot-3 flags in the cycle in which the marked sample
  // clears them.
  int arm_outcome[$];

  task automatic script_arm_check(input logic [NUM_CH - 1:0] mask, input int step, input logic last);
    logic [31:0] armed;
    int          armed_steps;
    chip_read_done(ADDR_LOAD_AT_EPOCH, armed);
    if ((armed[NUM_CH - 1:0] & mask) != mask && (armed[NUM_CH - 1:0] & mask) != '0)
      fail($sformatf("arm step %0d: channels %04h of %04h still armed after the marked sample", step,
                     armed[NUM_CH - 1:0] & mask, mask));
    if (arm_outcome.size() > 0 && arm_outcome[arm_outcome.size() - 1] == 1 && (armed[NUM_CH - 1:0] & mask) != mask)
      fail($sformatf("arm step %0d disarmed by the marked sample after an earlier step stayed armed", step));
    arm_outcome.push_back((armed[NUM_CH - 1:0] & mask) == mask);
    if (!last)
      return;
    armed_steps = 0;
    foreach (arm_outcome[index])
      armed_steps += arm_outcome[index];
    $display("INFO arm sweep: %0d steps disarmed by the marked sample, %0d still armed", arm_outcome.size() - armed_steps,
             armed_steps);
    if (cancel_first_load < 0)
      fail("arm sweep: no cancel sweep came before to time its steps");
    else if (arm_outcome.size() - armed_steps != cancel_first_load - 2 || armed_steps < 4)
      fail($sformatf("arm sweep: first armed step %0d, the pop cycle of the marked sample is at step %0d",
                     arm_outcome.size() - armed_steps, cancel_first_load - 2));
  endtask

  // A shadow write swept over an epoch load, one cycle a step. Candidate 0
  // took the write and candidate 1 did not. A state that took part of the
  // write matches neither and fails in the running-state check. Taken steps
  // must all come before the others. Timed by the cancel sweep, the last
  // taken step executes in M - 3 for the channel's sample in S0 in cycle M.
  int shadow_outcome[$];

  task automatic script_shadow_check(input int channel, input int step, input logic last);
    int taken_steps;
    if (now_match[channel] >= 0 && shadow_outcome.size() > 0 && shadow_outcome[shadow_outcome.size() - 1] == 1
        && now_match[channel] == 0)
      fail($sformatf("shadow step %0d: the load took the write, which an earlier step's load missed", step));
    if (now_match[channel] >= 0)
      shadow_outcome.push_back(now_match[channel]);
    now_match[channel] = -1;
    if (!last)
      return;
    taken_steps = 0;
    foreach (shadow_outcome[index])
      taken_steps += shadow_outcome[index] == 0;
    $display("INFO shadow sweep: the load took the write in %0d steps and the old value in %0d", taken_steps,
             shadow_outcome.size() - taken_steps);
    if (cancel_first_load < 0)
      fail("shadow sweep: no cancel sweep came before to time its steps");
    else if (taken_steps != cancel_first_load + channel % 4 - 2 || taken_steps == shadow_outcome.size())
      fail($sformatf("shadow sweep: the load took writes up to step %0d, M - 3 is step %0d", taken_steps - 1,
                     cancel_first_load + channel % 4 - 3));
  endtask

  task automatic script_ring(input logic [23:0] a, input logic [31:0] b, input logic [31:0] c, input int at_entry);
    logic [3:0]  op;
    logic [3:0]  status;
    logic [11:0] address;
    logic [47:0] command;
    logic [47:0] answer;
    logic [47:0] mask;
    int          ahead;
    op      = a[19:16];
    status  = a[23:20];
    address = a[11:0];
    command = {op, address, (op == OP_WRITE) ? b : 32'h0};
    answer  = {status, address, (op == OP_READ && status == STATUS_DONE) ? b : 32'h0};
    mask    = {16'hFFFF, (op == OP_READ && status == STATUS_DONE) ? c : 32'hFFFF_FFFF};
    note_command(command);
    ring_command[dut_position] = command;
    expect_answer(dut_position, answer, mask);

    // The stage shifts while ring_load is low, so the frame is started one
    // frame time ahead of the entry at which its load is due.
    if (at_entry >= 0) begin
      ahead = 48 * RING_PERIOD_PS / player_period_ps + 1;
      if (stream_sent > at_entry - ahead)
        fail($sformatf("script: entry %0d already sent when its command was due", at_entry - ahead));
      while (stream_sent < at_entry - ahead)
        @(posedge adc_clk);
    end
    ring_shift();
    ring_load_pulse(load_cycles);
    if (op == OP_WRITE && address == ADDR_SOFT_RESET && b[SOFT_RESET_ENGINE_LSB] && status == STATUS_DONE)
      new_generation();
  endtask

  task automatic script_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      chip_read_done(address, data);
      polls++;
      if (polls > 200)
        abort($sformatf("poll of %03h for %08h (mask %08h) ended at %08h", address, value, mask, data));
    end while ((data & mask) != value);
  endtask

  task automatic script_check_now(input int channel, input int group, input int base, input int count);
    logic [31:0] carrier;
    logic [31:0] code;
    logic [31:0] state;
    int          matched;
    logic [31:0] value[3];
    logic [11:0] address;

    // The answer of each read comes out with the next frame
    for (int index = 0; index < 4; index++) begin
      ring_command[dut_position] = index < 3 ? ring_read_word(channel_address(channel, CH_CARR_PHASE_NOW + 4'(index)))
                                             : 48'h0;
      expect_nothing(dut_position);
      if (index < 3)
        ring_frame();
      else
        ring_shift();
      if (index > 0) begin
        value[index - 1] = ring_answer[dut_position][31:0];
        address          = channel_address(channel, CH_CARR_PHASE_NOW + 4'(index - 1));
        if (ring_answer[dut_position][47:32] != {STATUS_DONE, address})
          fail($sformatf("running-state read of channel %0d answered %012h", channel, ring_answer[dut_position]));
      end
    end
    carrier = value[0];
    code    = value[1];
    state   = value[2];
    matched = -1;
    for (int index = 0; index < count && matched < 0; index++)
      if (candidate[base + index] == {carrier, code, state})
        matched = index;
    if (count > 1) begin
      candidate_match[group] = matched;
      now_match[channel]     = matched;
    end
    if (matched < 0) begin
      if (count == 1)
        fail($sformatf("channel %0d running state %08h %08h %08h, model %08h %08h %08h", channel, carrier, code,
                       state, candidate[base][95:64], candidate[base][63:32], candidate[base][31:0]));
      else
        fail($sformatf("channel %0d running state %08h %08h %08h matches none of %0d model states", channel,
                       carrier, code, state, count));
    end else if (count > 1) begin
      $display("INFO channel %0d load landed at candidate %0d of %0d", channel, matched, count);
    end
  endtask

  task automatic script_window_end(input logic [23:0] mode);
    logic [31:0] samples;
    logic [31:0] drops;
    longint      edges;
    longint      issued;
    longint      dropped;
    real         figure;
    chip_read_done(ADDR_SAMPLE_COUNT, samples);
    chip_read_done(ADDR_DROP_COUNT, drops);
    edges   = edges_sent - window_edges;
    issued  = longint'(samples - window_samples);
    dropped = longint'(drops - window_drops);
    $display("INFO window: %0d samples sent, %0d issued, %0d dropped", edges, issued, dropped);
    if (issued + dropped != edges)
      fail($sformatf("window: %0d sent but %0d issued and %0d counted as dropped", edges, issued, dropped));
    if (mode[1] && dropped != 0)
      fail($sformatf("window: %0d drops where none were due", dropped));
    if (mode[2] && dropped == 0)
      fail("window: no drops although adc_clk ran faster than clk/4");
    if (mode[0]) begin
      // The window's time runs from its first adc_clk edge to its last, which
      // spans one sample fewer than it holds, so the first issued sample is not counted
      if (stream_sent - window_first_entry < 2)
        fail("window: fewer than two samples played, so no rate can be measured");
      else begin
        figure = (issued - 1) * 1000.0 / (sent_time[stream_sent - 1] - sent_time[window_first_entry]);
        $display("FIGURE sustained_msps %0.3f", figure);
        if (mode[1] && figure < full_rate_msps * 0.9999)
          fail($sformatf("window: %0.3f Msps sustained, full rate is %0.3f Msps", figure, full_rate_msps));
      end
    end
  endtask

  // With clk held, STATUS is read in windows of a fixed number of clk
  // cycles, so the reads are exactly that many cycles apart. The answer of a
  // read comes out with the next frame. Stops at READOUT.
  task automatic script_status_steps(input int window, input int drain_expected, input int limit);
    logic [2:0] state;
    int         drain_reads;
    int         reads;
    drain_reads = 0;
    reads       = 0;
    state       = '0;
    ring_command[dut_position] = ring_read_word(ADDR_STATUS);
    expect_nothing(dut_position);
    ring_frame_held(window);
    while (state != STATUS_STATE_READOUT) begin
      if (reads >= limit) begin
        fail($sformatf("STATUS stepped %0d times without reaching READOUT", reads));
        break;
      end
      ring_frame_held(window);
      reads++;
      if (ring_answer[dut_position][47:44] != STATUS_DONE)
        fail($sformatf("STATUS read with clk held answered %012h", ring_answer[dut_position]));
      state = ring_answer[dut_position][STATUS_STATE_LSB +: STATUS_STATE_WIDTH];
      if (state == STATUS_STATE_DRAIN)
        drain_reads++;
    end
    ring_command[dut_position] = 48'h0;
    expect_nothing(dut_position);
    ring_shift();
    $display("INFO DRAIN seen in %0d of %0d STATUS reads %0d cycles apart", drain_reads, reads, window);
    if (drain_reads != drain_expected)
      fail($sformatf("DRAIN seen in %0d STATUS reads %0d cycles apart, %0d expected", drain_reads, window,
                     drain_expected));
  endtask

  // CARR_PHASE_NOW, CODE_PHASE_NOW and CODE_STATE_NOW read in three
  // consecutive frames while samples flow. Candidate k is the channel's state
  // after the k-th issued sample of the segment. Each read must equal the
  // state after one sample, and the three samples lie one frame apart.
  task automatic script_now_flow(input int channel, input int base, input int count);
    logic [31:0] value [3];
    int          earliest_sample [3];
    int          latest_sample [3];
    int          gap;
    int          frame_samples;
    for (int index = 0; index < 4; index++) begin
      ring_command[dut_position] = index < 3 ? ring_read_word(channel_address(channel, CH_CARR_PHASE_NOW + 4'(index)))
                                             : 48'h0;
      expect_nothing(dut_position);
      if (index < 3)
        ring_frame();
      else
        ring_shift();
      if (index > 0) begin
        value[index - 1] = ring_answer[dut_position][31:0];
        if (ring_answer[dut_position][47:44] != STATUS_DONE)
          fail($sformatf("running-state read answered %012h", ring_answer[dut_position]));
      end
    end
    for (int field = 0; field < 3; field++) begin
      earliest_sample[field] = -1;
      latest_sample[field]  = -1;
      for (int index = 0; index < count; index++) begin
        if (candidate[base + index][95 - 32 * field -: 32] == value[field]) begin
          if (earliest_sample[field] < 0)
            earliest_sample[field] = index;
          latest_sample[field] = index;
        end
      end
      if (earliest_sample[field] < 0)
        fail($sformatf("channel %0d running-state register %0d read %08h, the state after no sample", channel,
                       field, value[field]));
    end
    if (earliest_sample[0] >= 0 && earliest_sample[1] >= 0 && earliest_sample[2] >= 0) begin
      frame_samples = (48 * chain_length + 1 + load_cycles) * RING_PERIOD_PS / player_period_ps;
      $display("INFO channel %0d running state read after samples %0d, %0d, %0d to %0d (frame of %0d samples)",
               channel, earliest_sample[0], earliest_sample[1], earliest_sample[2], latest_sample[2], frame_samples);
      gap = earliest_sample[1] - latest_sample[0];
      if (earliest_sample[0] != latest_sample[0] || earliest_sample[1] != latest_sample[1])
        fail("running phases match more than one sample");
      if (gap < frame_samples - 2 || gap > frame_samples + 2)
        fail($sformatf("CODE_PHASE_NOW read %0d samples after CARR_PHASE_NOW, one frame is %0d", gap,
                       frame_samples));
      if (latest_sample[2] < earliest_sample[1] + frame_samples - 2 || earliest_sample[2] > earliest_sample[1] + frame_samples + 2)
        fail($sformatf("CODE_STATE_NOW matches samples %0d to %0d, one frame after sample %0d", earliest_sample[2],
                       latest_sample[2], earliest_sample[1]));
    end
  endtask

  task automatic run_script();
    logic [95:0] line;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int          pc;
    realtime     start;
    load_case();
    compare_frames = 1'b1;
    power_on();
    pc = 0;
    forever begin
      line = script[pc];
      op   = line[95:88];
      a    = line[87:64];
      b    = line[63:32];
      c    = line[31:0];
      pc++;
      case (op)
        S_END: begin
          ring_flush();
          wait_bus_idle(2400);
          check_dumps();
          if (frames_complete + frames_cut != frames_expected)
            fail($sformatf("%0d frames seen (%0d cut), model has %0d", frames_complete + frames_cut, frames_cut,
                           frames_expected));
          return;
        end
        S_WAIT_NS: begin
          #(real'(b));
        end
        S_WAIT_SLOTS: begin
          #(slot_parts_ps(int'(b)) / 1000.0);
        end
        S_RING: begin
          script_ring(a, b, c, -1);
        end
        S_RING_AT: begin
          script_ring(a, b, 32'hFFFF_FFFF, int'(c));
        end
        S_POLL: begin
          script_poll(a[11:0], b, c);
        end
        S_PLAY: begin
          play(int'(b), int'(a), int'(c));
        end
        S_PLAY_BG: begin
          play_background(int'(b), int'(a), int'(c));
        end
        S_PLAY_WAIT: begin
          wait_player();
        end
        S_CHECK_NOW: begin
          script_check_now(a[7:0], a[15:8], int'(b), int'(c));
        end
        S_WAIT_FRAMES: begin
          wait_frames(int'(a), 2000.0);
        end
        S_DUMP_SEEN: begin
          start = $realtime;
          while (!dump_seen(a[7:0], int'(b), a[15:8])) begin
            #1000;
            if ($realtime - start > 300000.0)
              abort($sformatf("dump of channel %0d sequence %0d never arrived", a[7:0], b));
          end
        end
        S_WINDOW_START: begin
          chip_read_done(ADDR_SAMPLE_COUNT, window_samples);
          chip_read_done(ADDR_DROP_COUNT, window_drops);
          window_edges       = edges_sent;
          window_first_entry = stream_sent;
        end
        S_WINDOW_END: begin
          script_window_end(a);
        end
        S_CUT_ALLOW: begin
          cut_allowed = a[0];
        end
        S_CUTS: begin
          if (cuts_seen != int'(a))
            fail($sformatf("%0d packets cut, %0d expected", cuts_seen, a));
        end
        S_FRAMES: begin
          frames_expected = int'(a);
          dumps_expected  = int'(b);
        end
        S_IN_READOUT: begin
          if (!(next_block > 0 || packet_words > 0))
            fail("script: the readout was not in a frame where the case needs it");
        end
        S_LATENCY: begin
          dump_latency_check = a[0];
        end
        S_WATCHDOG: begin
          watchdog_us = real'(b);
        end
        S_CLK_STOP: begin
          clk_stop();
        end
        S_CLK_START: begin
          clk_start();
        end
        S_STATUS_STEP: begin
          script_status_steps(int'(a), int'(b), int'(c));
        end
        S_EPOCH: begin
          epoch_forced = (a != 24'd2);
          epoch_hold   = 0;
          epoch        = (a == 24'd1);
        end
        S_EPOCH_WIDTH: begin
          epoch_width = int'(a);
        end
        S_NOW_FLOW: begin
          script_now_flow(int'(a), int'(b), int'(c));
        end
        S_CLK_STOP_AT: begin
          clk_stop_aligned(int'(a));
        end
        S_CLK_RUN: begin
          clk_run_cycles(int'(a));
        end
        S_RING_HELD: begin
          script_ring_held(a, b, c);
        end
        S_CANCEL_CHECK: begin
          script_cancel_check(b[NUM_CH - 1:0], int'(a), c[0]);
        end
        S_ARM_CHECK: begin
          script_arm_check(b[NUM_CH - 1:0], int'(a), c[0]);
        end
        S_SHADOW_CHECK: begin
          script_shadow_check(int'(b), int'(a), c[0]);
        end
        default: begin
          abort($sformatf("script line %0d: unknown operation %02h", pc - 1, op));
        end
      endcase
    end
  endtask

  // =========================================================================
  // Clock hold and paused ring frames
  // =========================================================================

  // The soft resets last 32 clk cycles, far less than one ring frame, so
  // clk is held between frames to place ring commands inside them and in
  // the cycles around their end.
  task automatic clk_stop();
    @(posedge clk);
    clk_hold = 1'b1;
    #(clk_high_ns + 0.5);
  endtask

  task automatic clk_run_cycles(input int cycles);
    clk_hold = 1'b0;
    repeat (cycles)
      @(posedge clk);
    clk_hold = 1'b1;
    #(clk_high_ns + 0.5);
  endtask

  task automatic clk_start();
    clk_hold = 1'b0;
  endtask

  // With clk held: load, let the request settle, run clk for a number of
  // cycles, then give the acknowledge time to load the answer.
  task automatic ring_frame_held(input int cycles);
    ring_shift();
    @(negedge ring_clk);
    ring_load = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    clk_run_cycles(cycles);
    repeat (load_cycles)
      @(negedge ring_clk);
  endtask

  task automatic epoch_pulse();
    @(negedge adc_clk);
    epoch = 1'b1;
    repeat (4)
      @(negedge adc_clk);
    epoch = 1'b0;
  endtask

  task automatic stop_and_drain();
    constant_stream_stop();
    #(cycles_ns(240));
  endtask

  // =========================================================================
  // Resets run
  // =========================================================================

  localparam logic [31:0] TRAFFIC_STEP = 32'h0123_4567;

  // Channels 0 to 3 running with dumps, samples flowing and a frame on the bus
  task automatic start_traffic(input logic with_frame);
    for (int channel = 0; channel < 4; channel++) begin
      chip_write(channel_address(channel, CH_CARR_STEP), TRAFFIC_STEP * (channel + 1));
      chip_write(channel_address(channel, CH_CODE_STEP), 32'h3F00_0000);
      chip_write(channel_address(channel, CH_CODE_STATE), {2'b00, 10'(1015 + channel), 20'h5_A5A5});
    end
    chip_write(ADDR_INT_LEN, 32'd200);
    chip_write(ADDR_CTRL, 32'h3);
    chip_write(ADDR_LOAD_NOW, 32'h000F);
    if (!constant_stream_on)
      constant_stream_start(RATED_PERIOD);
    if (with_frame) begin
      wait_clear_done();
      epoch_pulse();
      wait_block_start();
    end
  endtask

  task automatic wait_block_start();
    realtime start;
    start = $realtime;
    while (!(packet_words > 0 && packet[0][15:14] == KIND_HIST)) begin
      @(posedge rd_clk or negedge rst_n);
      if ($realtime - start > 300000.0)
        abort("no histogram block on the bus");
    end
  endtask

  task automatic check_reset_values();
    chip_check(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_INT_LEN, INT_LEN_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(1, CH_CARR_STEP), 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(1, CH_CODE_STATE), 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(1, CH_CARR_PHASE_NOW), 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(1, CH_CODE_STATE_NOW), 32'h0, 32'hFFFF_FFFF);
  endtask

  // Samples issued since the last release must not exceed the edges sent since
  task automatic check_samples_flow(input longint edges_before);
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] drops;
    chip_read_done(ADDR_SAMPLE_COUNT, first_count);
    #(cycles_ns(360));
    chip_read_done(ADDR_SAMPLE_COUNT, second_count);
    chip_read_done(ADDR_DROP_COUNT, drops);
    if (second_count == first_count)
      fail("samples do not flow after the reset");
    if (edges_before >= 0 && longint'(first_count) > edges_sent - edges_before)
      fail($sformatf("%0d samples issued but only %0d sent since the reset", first_count,
                     edges_sent - edges_before));
    if (drops != 0)
      fail($sformatf("DROP_COUNT %0d after a reset at the rated sample rate", drops));
  endtask

  // The frame whose load meets rst_n is not answered, answered before the
  // reset, or taken after the release as the first command (0x9), which
  // then is used up.
  task automatic first_command_used(input logic [47:0] own, input logic [47:0] done, input string where,
                                    output logic used);
    logic [47:0] refused;
    refused = {STATUS_NOT_EXECUTED, own[43:32], 32'h0};
    used    = ring_answer[dut_position] == refused;
    if (!used && ring_answer[dut_position] != own && ring_answer[dut_position] != done)
      fail($sformatf("%s: answer %012h, neither %012h, %012h nor %012h", where, ring_answer[dut_position], own,
                     done, refused));
  endtask

  // A frame with rst_n released at a given offset from its first load edge
  task automatic frame_across_reset(input logic [47:0] own, input real release_offset);
    ring_command[dut_position] = own;
    expect_nothing(dut_position);
    @(posedge ring_clk);
    fork
      begin
        ring_shift();
        ring_load_pulse(load_cycles);
      end
      begin
        // ring_clk time from the frame start to its first load edge
        #(4900.0 + release_offset - RST_MIN_NS);
        pin_reset(RST_MIN_NS);
      end
    join
  endtask

  // The command after a reset frame: 0x9 unless the frame used it up. When
  // rst_n ends while ring_load is high, the chip may take the held command
  // as the first one and drop its answer when ring_load falls, so the next
  // command may then be answered 0x8 although the frame came back unchanged.
  task automatic command_after_reset(input logic [47:0] own, input logic [47:0] done, input logic load_high,
                                     input string where);
    logic used;
    logic [47:0] refused;
    logic [47:0] executed;
    ring_command[dut_position] = ring_read_word(ADDR_SCRATCH);
    expect_nothing(dut_position);
    ring_frame();
    first_command_used(own, done, where, used);
    ring_flush();
    refused  = ring_response(STATUS_NOT_EXECUTED, ADDR_SCRATCH, 32'h0);
    executed = ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0);
    if (used) begin
      if (ring_answer[dut_position] != executed)
        fail($sformatf("%s: second command after rst_n answered %012h", where, ring_answer[dut_position]));
    end else if (ring_answer[dut_position] == executed && load_high) begin
      $display("INFO %s: the held command was taken as the first command", where);
    end else if (ring_answer[dut_position] != refused) begin
      fail($sformatf("%s: first command after rst_n answered %012h", where, ring_answer[dut_position]));
    end
  endtask

  // rst_n alone in mid-traffic, at its minimum length
  task automatic reset_pin_in_traffic();
    longint edges_at_release;
    start_traffic(1'b1);
    frame_across_reset(ring_read_word(ADDR_ID), 350.0);
    edges_at_release = edges_sent;
    command_after_reset(ring_read_word(ADDR_ID), ring_response(STATUS_DONE, ADDR_ID, ID_RESET), 1'b1,
                        "rst_n in traffic");
    cut_allowed = 1'b0;
    check_reset_values();
    check_samples_flow(edges_at_release);
    wait_clear_done();
    chip_check(ADDR_STATUS, 32'h0000_0101, 32'h0000_073F);
    wait_bus_idle(240);
  endtask

  // Loads from 400 ns before to 300 ns after the release of rst_n
  task automatic reset_pin_sweep();
    logic [47:0] own;
    real         release_offset;
    for (int step = 0; step < 16; step++) begin
      chip_write(ADDR_SCRATCH, 32'h100 + step);
      own            = ring_read_word(ADDR_SCRATCH);
      release_offset = -400.0 + 47.0 * step;
      frame_across_reset(own, release_offset);
      command_after_reset(own, ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h100 + step),
                          release_offset > -250.0,
                          $sformatf("rst_n released %0.0f ns from the load", release_offset));
    end
    cut_allowed = 1'b0;
  endtask

  // Engine reset alone in mid-traffic, with the readout in a block
  task automatic reset_engine_in_traffic();
    int          cuts_before;
    longint      edges_at_write;
    logic [31:0] count;
    chip_write(ADDR_SCRATCH, 32'h5A5A_0001);
    start_traffic(1'b1);
    chip_write(ADDR_LOAD_AT_EPOCH, 32'h0000_0020);
    wait_block_start();
    cuts_before = cuts_seen;
    cut_allowed = 1'b1;
    edges_at_write = edges_sent;
    chip_write(ADDR_SOFT_RESET, 32'h1);
    new_generation();
    #(cycles_ns(240));
    cut_allowed = 1'b0;
    if (cuts_seen != cuts_before + 1)
      fail($sformatf("engine reset in a block cut %0d packets", cuts_seen - cuts_before));
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF);
    chip_check(ADDR_INT_LEN, 32'd200, 32'hFFFF_FFFF);
    chip_check(ADDR_SCRATCH, 32'h5A5A_0001, 32'hFFFF_FFFF);
    chip_check(channel_address(2, CH_CARR_STEP), TRAFFIC_STEP * 3, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_DUMP_PENDING, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(2, CH_CARR_PHASE_NOW), 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(2, CH_CODE_STATE_NOW), 32'h0, 32'hFFFF_FFFF);
    chip_read_done(ADDR_SAMPLE_COUNT, count);
    if (longint'(count) > edges_sent - edges_at_write)
      fail($sformatf("SAMPLE_COUNT %0d after the engine reset, %0d samples sent since", count,
                     edges_sent - edges_at_write));
    wait_clear_done();
    wait_bus_idle(1200);
  endtask

  // Register file answers during the engine reset, engine addresses are refused
  task automatic reset_engine_reads();
    logic [47:0] commands[10];
    logic [47:0] answers [10];
    logic [47:0] masks   [10];
    chip_write(ADDR_SCRATCH, 32'h0BAD_CAFE);
    chip_write(channel_address(1, CH_CARR_STEP), 32'h1357_9BDF);
    commands[0] = ring_read_word(ADDR_STATUS);
    answers[0]  = ring_response(STATUS_DONE, ADDR_STATUS, 32'h0000_0018);
    masks[0]    = {16'hFFFF, 32'h0000_0018};
    commands[1] = ring_read_word(ADDR_SOFT_RESET);
    answers[1]  = ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h3);
    masks[1]    = {48{1'b1}};
    commands[2] = ring_read_word(ADDR_CTRL);
    answers[2]  = ring_response(STATUS_DONE, ADDR_CTRL, 32'h3);
    masks[2]    = {48{1'b1}};
    commands[3] = ring_read_word(ADDR_SCRATCH);
    answers[3]  = ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0BAD_CAFE);
    masks[3]    = {48{1'b1}};
    commands[4] = ring_read_word(channel_address(1, CH_CARR_STEP));
    answers[4]  = ring_response(STATUS_DONE, channel_address(1, CH_CARR_STEP), 32'h1357_9BDF);
    masks[4]    = {48{1'b1}};
    commands[5] = ring_read_word(ADDR_SAMPLE_COUNT);
    answers[5]  = ring_response(STATUS_NOT_EXECUTED, ADDR_SAMPLE_COUNT, 32'h0);
    masks[5]    = {48{1'b1}};
    commands[6] = ring_write_word(ADDR_LOAD_AT_EPOCH, 32'h0000_0004);
    answers[6]  = ring_response(STATUS_NOT_EXECUTED, ADDR_LOAD_AT_EPOCH, 32'h0);
    masks[6]    = {48{1'b1}};
    commands[7] = ring_read_word(channel_address(1, CH_CODE_STATE_NOW));
    answers[7]  = ring_response(STATUS_NOT_EXECUTED, channel_address(1, CH_CODE_STATE_NOW), 32'h0);
    masks[7]    = {48{1'b1}};
    commands[8] = ring_write_word(channel_address(1, CH_CARR_PHASE), 32'h2468_ACE0);
    answers[8]  = ring_response(STATUS_DONE, channel_address(1, CH_CARR_PHASE), 32'h0);
    masks[8]    = {48{1'b1}};
    commands[9] = ring_read_word(ADDR_INT_LEN);
    answers[9]  = ring_response(STATUS_DONE, ADDR_INT_LEN, 32'd200);
    masks[9]    = {48{1'b1}};
    for (int index = 0; index < 10; index++) begin
      clk_stop();
      ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h1);
      expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
      ring_frame_held(12);
      new_generation();
      ring_command[dut_position] = commands[index];
      expect_answer(dut_position, answers[index], masks[index]);
      ring_frame_held(12);
      clk_start();
      ring_flush();
    end
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0, 32'hFFFF_FFFF);
    chip_check(channel_address(1, CH_CARR_PHASE), 32'h2468_ACE0, 32'hFFFF_FFFF);
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    wait_clear_done();
  endtask

  // An engine address written in the cycles around the end of the engine
  // reset: refused before, executed from the first cycle after, never both
  task automatic reset_engine_sweep();
    logic        refused[25];
    logic [31:0] armed;
    int          first_executed;
    for (int step = 0; step < 25; step++) begin
      clk_stop();
      ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h1);
      expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
      ring_frame_held(20 + step);
      new_generation();
      ring_command[dut_position] = ring_write_word(ADDR_LOAD_AT_EPOCH, 32'h0000_0080);
      expect_either(dut_position, ring_response(STATUS_DONE, ADDR_LOAD_AT_EPOCH, 32'h0), {48{1'b1}},
                    ring_response(STATUS_NOT_EXECUTED, ADDR_LOAD_AT_EPOCH, 32'h0));
      ring_frame_held(14);
      clk_start();
      ring_command[dut_position] = ring_read_word(ADDR_LOAD_AT_EPOCH);
      expect_nothing(dut_position);
      ring_frame();
      refused[step] = answer_was_alt[dut_position];
      ring_flush();
      armed = ring_answer[dut_position][31:0];
      if (armed != (refused[step] ? 32'h0 : 32'h80))
        fail($sformatf("LOAD_AT_EPOCH %08h after a write answered %s", armed, refused[step] ? "0x9" : "0x8"));
    end
    first_executed = -1;
    for (int step = 0; step < 25; step++) begin
      if (!refused[step] && first_executed < 0)
        first_executed = step;
      if (refused[step] && first_executed >= 0)
        fail($sformatf("engine write refused %0d cycles after the reset write, executed at %0d", 20 + step,
                       20 + first_executed));
    end
    if (first_executed <= 0)
      fail($sformatf("the sweep does not reach across the end of the engine reset (first executed at step %0d)",
                     first_executed));
    else
      $display("INFO engine address executed from %0d held cycles on", 20 + first_executed);
    chip_write(ADDR_SOFT_RESET, 32'h1);
    new_generation();
    wait_clear_done();
  endtask

  // SOFT_RESET read a number of held clk cycles after the write that starts
  // a reset, optionally after an earlier write that the second one restarts.
  // Returns the first number at which the bit reads 0.
  task automatic soft_reset_length(input logic [31:0] bits, input logic rewrite, output int first_clear);
    logic [31:0] value;
    first_clear = -1;
    for (int cycles = 24; cycles <= 44; cycles++) begin
      clk_stop();
      if (rewrite) begin
        ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, bits);
        expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
        ring_frame_held(16);
      end
      ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, bits);
      expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
      ring_frame_held(cycles);
      ring_command[dut_position] = ring_read_word(ADDR_SOFT_RESET);
      expect_nothing(dut_position);
      ring_frame_held(12);
      clk_start();
      if (bits[0])
        new_generation();
      ring_flush();
      value = ring_answer[dut_position][31:0];
      if (value[31:2] != 0 || (bits[0] && value[1] != value[0]) || (!bits[0] && value[0]))
        fail($sformatf("SOFT_RESET read %08h during a reset started with %08h", value, bits));
      if ((value & bits) == 0 && first_clear < 0)
        first_clear = cycles;
      if ((value & bits) != 0 && first_clear >= 0)
        fail($sformatf("SOFT_RESET bit %08h set again %0d cycles after the write, clear at %0d", bits, cycles,
                       first_clear));
    end
    if (first_clear <= 24)
      fail($sformatf("soft reset %08h: the sweep does not reach across its end", bits));
  endtask

  // Both soft resets last the same 32 cycles, and a second write restarts the count
  task automatic reset_lengths();
    int engine_end;
    int sample_end;
    int restart_end;
    soft_reset_length(32'h1, 1'b0, engine_end);
    soft_reset_length(32'h2, 1'b0, sample_end);
    soft_reset_length(32'h2, 1'b1, restart_end);
    $display("INFO SOFT_RESET reads 0 from %0d (engine), %0d (sample port), %0d (restarted) held cycles on",
             engine_end, sample_end, restart_end);
    if (sample_end != engine_end || restart_end != engine_end)
      fail($sformatf("soft resets end after %0d (engine), %0d (sample port) and %0d (restarted) cycles",
                     engine_end, sample_end, restart_end));
    wait_clear_done();
  endtask

  // Sample-port reset alone with samples flowing; the engine keeps running
  task automatic reset_sample_in_traffic();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] phase_before;
    logic [31:0] phase_after;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      edges_start;
    longint      lost;
    stop_and_drain();
    chip_read_done(ADDR_SAMPLE_COUNT, count_before);
    chip_read_done(channel_address(2, CH_CARR_PHASE_NOW), phase_before);
    chip_read_done(ADDR_DROP_COUNT, drops_before);
    edges_start = edges_sent;
    constant_stream_start(RATED_PERIOD);
    #(cycles_ns(360));
    chip_write(ADDR_SOFT_RESET, 32'h2);
    #(cycles_ns(360));
    stop_and_drain();
    chip_read_done(ADDR_SAMPLE_COUNT, count_after);
    chip_read_done(channel_address(2, CH_CARR_PHASE_NOW), phase_after);
    chip_read_done(ADDR_DROP_COUNT, drops_after);
    lost = (edges_sent - edges_start) - longint'(count_after - count_before);
    $display("INFO sample-port reset lost %0d of %0d samples", lost, edges_sent - edges_start);
    if (lost < 7 || lost > 24)
      fail($sformatf("sample-port reset lost %0d samples, 7 to 24 expected", lost));
    if (drops_after != drops_before)
      fail($sformatf("sample-port reset changed DROP_COUNT from %0d to %0d", drops_before, drops_after));
    if (phase_after - phase_before != TRAFFIC_STEP * 3 * (count_after - count_before))
      fail($sformatf("carrier phase moved %08h over %0d issued samples", phase_after - phase_before,
                     count_after - count_before));

    // Reads during the sample-port reset: engine addresses are answered
    clk_stop();
    ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h2);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
    ring_frame_held(12);
    ring_command[dut_position] = ring_read_word(ADDR_STATUS);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_STATUS, 32'h0000_0010), {16'hFFFF, 32'h0000_0018});
    ring_frame_held(12);
    clk_start();
    ring_flush();
    clk_stop();
    ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h2);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
    ring_frame_held(12);
    ring_command[dut_position] = ring_read_word(ADDR_SOFT_RESET);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h2), {48{1'b1}});
    ring_frame_held(12);
    clk_start();
    ring_command[dut_position] = ring_read_word(ADDR_SAMPLE_COUNT);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SAMPLE_COUNT, count_after), {48{1'b1}});
    ring_frame();
    ring_flush();
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Soft and pin resets with adc_clk stopped after drops and a rising epoch
  task automatic reset_with_adc_stopped(input int kind);
    logic [31:0] drops_before;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] drops_after;
    longint      edges_start;
    chip_write(ADDR_LOAD_AT_EPOCH, 32'h0000_0200);
    play_constant(8'd9, 8'd7, 40, BURST_PERIOD);
    epoch = 1'b1;
    play_constant(8'd9, 8'd7, 1, BURST_PERIOD);
    #(cycles_ns(240));
    chip_read_done(ADDR_DROP_COUNT, drops_before);
    chip_read_done(ADDR_SAMPLE_COUNT, count_before);
    if (drops_before == 0)
      fail("no drops in a burst at 0.3 slots");
    case (kind)
      0: chip_write(ADDR_SOFT_RESET, 32'h2);
      1: begin
        chip_write(ADDR_SOFT_RESET, 32'h1);
        new_generation();
      end
      default: begin
        pin_reset(RST_MIN_NS);
        cut_allowed = 1'b0;
        chip_command(ring_read_word(ADDR_ID), ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0), {48{1'b1}});
        chip_write(ADDR_LOAD_AT_EPOCH, 32'h0000_0200);
      end
    endcase
    if (kind != 0) begin
      count_before = 0;
      drops_before = 0;
    end
    #(cycles_ns(120));
    chip_check(ADDR_STATUS, 32'h0, 32'h0000_0018);
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    if (kind == 1)
      chip_write(ADDR_LOAD_AT_EPOCH, 32'h0000_0200);

    // epoch stays high across the restart: a level that is high from reset on is no edge
    edges_start = edges_sent;
    play_constant(8'd2, 8'd1, 20, RATED_PERIOD);
    epoch = 1'b0;
    #(cycles_ns(240));
    chip_read_done(ADDR_SAMPLE_COUNT, count_after);
    chip_read_done(ADDR_DROP_COUNT, drops_after);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0000_0200, 32'hFFFF_FFFF);
    if (kind == 0 && drops_after != drops_before)
      fail($sformatf("DROP_COUNT %0d after the reset, %0d before", drops_after, drops_before));
    if (kind != 0 && drops_after != 0)
      fail($sformatf("DROP_COUNT %0d after a reset that clears it", drops_after));
    if (count_after - count_before > 18 || count_after - count_before < 16)
      fail($sformatf("%0d samples issued from 20 edges after a reset with adc_clk stopped",
                     count_after - count_before));
  endtask

  task automatic run_resets();
    watchdog_us = 4000.0;
    power_on();
    wait_clear_done();
    reset_pin_in_traffic();
    reset_pin_sweep();
    wait_clear_done();
    reset_engine_in_traffic();
    reset_engine_reads();
    reset_engine_sweep();
    reset_lengths();
    start_traffic(1'b0);
    reset_sample_in_traffic();
    for (int kind = 0; kind < 3; kind++)
      reset_with_adc_stopped(kind);
    ring_flush();
  endtask

  // =========================================================================
  // Minimum-length resets run
  // =========================================================================

  // The chip works after a reset: ID and SCRATCH read back, samples issued
  task automatic check_alive(input logic [31:0] scratch, input longint edges_before);
    logic [31:0] first_count;
    logic [31:0] second_count;
    chip_check(ADDR_ID, ID_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF);
    chip_read_done(ADDR_SAMPLE_COUNT, first_count);
    chip_read_done(ADDR_SAMPLE_COUNT, second_count);
    if (second_count == first_count)
      fail("samples do not flow after the reset");
    if (edges_before >= 0 && longint'(first_count) > edges_sent - edges_before)
      fail($sformatf("%0d samples issued but only %0d sent since the reset", first_count,
                     edges_sent - edges_before));
  endtask

  // A frame whose load meets rst_n, and the chip's state after it
  task automatic pin_reset_at(input real reset_offset, input string where);
    logic [47:0] own;
    longint      edges_at_release;
    own = ring_read_word(ADDR_SCRATCH);
    frame_across_reset(own, reset_offset + RST_MIN_NS);
    edges_at_release = edges_sent;
    command_after_reset(own, ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h600D_0000), 1'b1, where);
    cut_allowed = 1'b0;
    check_alive(32'h0, edges_at_release);
    chip_write(ADDR_SCRATCH, 32'h600D_0000);
  endtask

  // rst_n at a given delay after the current time, with ring_load low
  task automatic pin_reset_alone(input real delay, input string where);
    longint edges_at_release;
    #(delay);
    pin_reset(RST_MIN_NS);
    edges_at_release = edges_sent;
    repeat (3)
      @(posedge ring_clk);
    cut_allowed = 1'b0;
    chip_command(ring_read_word(ADDR_ID), ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0), {48{1'b1}});
    check_alive(32'h0, edges_at_release);
    chip_write(ADDR_SCRATCH, 32'h600D_0000);
    ring_flush();
  endtask

  task automatic frame_on_bus();
    chip_write(ADDR_INT_LEN, 32'd1);
    chip_write(ADDR_CTRL, 32'h1);
    ring_flush();
    wait_clear_done();
    ring_flush();
    epoch_pulse();
    wait_block_start();
  endtask

  // A soft reset written at a ring phase shifted by a fraction of a clk cycle
  task automatic soft_reset_at(input logic [31:0] bits, input real skew, input logic [31:0] scratch);
    int cuts_before;
    ring_skew_ns = skew;
    cuts_before  = cuts_seen;
    cut_allowed  = bits[0];
    chip_write(ADDR_SOFT_RESET, bits);
    if (bits[0])
      new_generation();
    #(cycles_ns(120));
    cut_allowed = 1'b0;
    if (!bits[0] && cuts_seen != cuts_before)
      fail("a sample-port reset cut a packet");
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    check_alive(scratch, -1);
    chip_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
    wait_clear_done();
  endtask

  task automatic run_reset_min();
    real offset;
    watchdog_us = 5000.0;
    power_on();
    wait_clear_done();
    chip_write(ADDR_SCRATCH, 32'h600D_0000);
    constant_stream_start(RATED_PERIOD);

    // rst_n across a ring command: densely over its clk side, sparsely over its ring side
    for (int step = 0; step < 14; step++) begin
      offset = cycles_ns(4.8 + 1.044 * step);
      pin_reset_at(offset, $sformatf("ring command, rst_n %0.1f ns after the load", offset));
    end
    for (int step = 0; step < 10; step++) begin
      offset = -150.0 + 61.0 * step;
      pin_reset_at(offset, $sformatf("ring command, rst_n %0.1f ns after the load", offset));
    end

    // rst_n across FIFO writes and reads, over one adc_clk period
    ring_flush();
    for (int step = 0; step < 8; step++) begin
      @(posedge adc_clk);
      pin_reset_alone(0.5 + slot_ps / 8000.0 * step, "FIFO transfer");
    end

    // rst_n across readout words, over two clk_rd cycles
    for (int step = 0; step < 6; step++) begin
      frame_on_bus();
      @(posedge rd_clk);
      pin_reset_alone(0.3 + rd_period_ns / 4.0 * step, "readout word");
    end

    // Engine resets in readout words and sample-port resets in FIFO transfers
    chip_write(ADDR_SCRATCH, 32'h600D_0001);
    for (int step = 0; step < 6; step++) begin
      frame_on_bus();
      soft_reset_at(32'h1, cycles_ns(0.372 * step), 32'h600D_0001);
    end
    for (int step = 0; step < 6; step++)
      soft_reset_at(32'h2, cycles_ns(0.276 * step), 32'h600D_0001);

    // Resets together: both soft resets in one write, during a frame
    frame_on_bus();
    soft_reset_at(32'h3, 0.0, 32'h600D_0001);

    // One soft reset starting inside the other, with clk held between the writes
    clk_stop();
    ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h2);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
    ring_frame_held(12);
    ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h1);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
    ring_frame_held(12);
    new_generation();
    clk_start();
    ring_flush();
    check_alive(32'h600D_0001, -1);
    wait_clear_done();

    // rst_n falling inside a soft reset
    for (int step = 0; step < 4; step++) begin
      chip_write(ADDR_SCRATCH, 32'h600D_0000);
      frame_across_reset(ring_write_word(ADDR_SOFT_RESET, step % 2 ? 32'h2 : 32'h1),
                         cycles_ns(12 + 6 * step) + RST_MIN_NS);
      command_after_reset(ring_write_word(ADDR_SOFT_RESET, step % 2 ? 32'h2 : 32'h1),
                          ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), 1'b1, "rst_n inside a soft reset");
      cut_allowed = 1'b0;
      check_alive(32'h0, -1);
      wait_clear_done();
    end

    constant_stream_stop();
    ring_flush();
  endtask

  // =========================================================================
  // Register map run
  // =========================================================================

  // CODE_STEP holds bits [29:0] and CODE_STATE bits [30:0]
  function automatic logic [31:0] shadow_bits(input int offset);
    if (offset == int'(CH_CODE_STEP))
      return 32'h3FFF_FFFF;
    if (offset == int'(CH_CODE_STATE))
      return 32'h7FFF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_pattern(input int channel, input int offset, input logic invert);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (channel * 8 + offset + 1);
    value = value ^ (value >> 13);
    return invert ? ~value : value;
  endfunction

  task automatic check_unmapped(input logic [11:0] address);
    chip_command(ring_read_word(address), ring_response(STATUS_UNMAPPED, address, 32'h0), {48{1'b1}});
    chip_command(ring_write_word(address, 32'hFFFF_FFFF), ring_response(STATUS_UNMAPPED, address, 32'h0),
                 {48{1'b1}});
  endtask

  // Under test_mode every domain runs on clk and the reset synchronizers
  // pass rst_n straight through, so the ring stage shifts on clk edges.
  task automatic ring_frame_on_clk(input logic [47:0] command, output logic [47:0] answer);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      @(negedge clk);
      ring_load = 1'b0;
      answer[bit_index] = dut_ring_dout;
      host_din = command[bit_index];
    end
    @(negedge clk);
    ring_load = 1'b1;
    repeat (40)
      @(negedge clk);
  endtask

  task automatic test_mode_ring();
    logic [47:0] answer;
    monitor_on = 1'b0;
    ring_flush();
    test_mode  = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    ring_frame_on_clk(ring_read_word(ADDR_ID), answer);
    ring_frame_on_clk(ring_read_word(ADDR_SCRATCH), answer);
    if (answer != ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0))
      fail($sformatf("test_mode: first command after rst_n answered %012h", answer));
    ring_frame_on_clk(ring_write_word(ADDR_SCRATCH, 32'h7E57_0001), answer);
    if (answer != ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0))
      fail($sformatf("test_mode: read of SCRATCH answered %012h", answer));
    ring_frame_on_clk(ring_read_word(ADDR_SCRATCH), answer);
    ring_frame_on_clk(48'h0, answer);
    if (answer != ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h7E57_0001))
      fail($sformatf("test_mode: SCRATCH read back as %012h", answer));
    repeat (60)
      @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic run_registers();
    logic [11:0] gaps[7];
    watchdog_us = 4000.0;
    power_on();

    // Reset values, and register map version 2
    chip_check(ADDR_ID, {16'h534D, 8'h02, 8'(NUM_CH)}, 32'hFFFF_FFFF);
    chip_check(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_SOFT_RESET, SOFT_RESET_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_INT_LEN, INT_LEN_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_DROP_COUNT, DROP_COUNT_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_SAMPLE_COUNT, SAMPLE_COUNT_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_FRAME_COUNT, FRAME_COUNT_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_AT_EPOCH, LOAD_AT_EPOCH_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_DUMP_PENDING, DUMP_PENDING_RESET, 32'hFFFF_FFFF);
    chip_check(ADDR_SCRATCH, SCRATCH_RESET, 32'hFFFF_FFFF);
    wait_clear_done();
    chip_check(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFF);
    for (int channel = 0; channel < NUM_CH; channel += 5)
      for (int offset = 0; offset < 5; offset++)
        chip_check(channel_address(channel, 4'(offset)), 32'h0, 32'hFFFF_FFFF);

    // Every shadow of every channel with a pattern and then its complement,
    // all written before any is read and in both orders, so that a write
    // that reaches another register shows
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < NUM_CH; channel++)
        for (int step = 0; step < 5; step++)
          chip_write(channel_address(channel, 4'(pass ? 4 - step : step)),
                     shadow_pattern(channel, pass ? 4 - step : step, pass[0]));
      for (int channel = 0; channel < NUM_CH; channel++)
        for (int offset = 0; offset < 5; offset++)
          chip_check(channel_address(channel, 4'(offset)),
                     shadow_pattern(channel, offset, pass[0]) & shadow_bits(offset), 32'hFFFF_FFFF);
    end


    // Fields: bits outside them read 0 and are ignored
    chip_write(ADDR_CTRL, 32'hFFFF_FFFC);
    chip_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_CTRL, 32'h0000_0002);
    chip_check(ADDR_CTRL, 32'h0000_0002, 32'hFFFF_FFFF);
    chip_write(ADDR_CTRL, 32'h0);
    chip_write(ADDR_INT_LEN, 32'hA5A5_5A5A);
    chip_check(ADDR_INT_LEN, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    chip_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    chip_check(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    chip_write(ADDR_SOFT_RESET, 32'hFFFF_FFFC);
    chip_check(ADDR_SOFT_RESET, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFF);
    chip_write(ADDR_LOAD_AT_EPOCH, 32'hFFFF_0000);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_LOAD_AT_EPOCH, 32'h0001_8001);
    chip_write(ADDR_LOAD_AT_EPOCH, 32'h0000_0000);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0000_8001, 32'hFFFF_FFFF);
    chip_write(ADDR_LOAD_CANCEL, 32'h0000_0000);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0000_8001, 32'hFFFF_FFFF);
    chip_write(ADDR_LOAD_CANCEL, 32'hFFFF_0001);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0000_8000, 32'hFFFF_FFFF);
    chip_write(ADDR_LOAD_CANCEL, 32'h0000_8000);
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0000_0000, 32'hFFFF_FFFF);

    // Read-only writes have no effect, write-only registers read 0
    chip_write(ADDR_ID, 32'h0);
    chip_check(ADDR_ID, ID_RESET, 32'hFFFF_FFFF);
    chip_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    chip_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_SAMPLE_COUNT, 32'hFFFF_FFFF);
    chip_check(ADDR_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    chip_check(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_DUMP_PENDING, 32'hFFFF_FFFF);
    chip_check(ADDR_DUMP_PENDING, 32'h0, 32'hFFFF_FFFF);
    chip_write(ADDR_STATUS, 32'hFFFF_FFFF);
    chip_check(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFF);
    chip_write(channel_address(9, CH_CARR_PHASE_NOW), 32'hFFFF_FFFF);
    chip_check(channel_address(9, CH_CARR_PHASE_NOW), 32'h0, 32'hFFFF_FFFF);
    chip_write(channel_address(9, CH_CODE_STATE_NOW), 32'hFFFF_FFFF);
    chip_check(channel_address(9, CH_CODE_STATE_NOW), 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_NOW, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_STEPS, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_LOAD_CANCEL, 32'h0, 32'hFFFF_FFFF);

    // Addresses outside the map
    gaps = '{12'h00D, 12'h00E, 12'h010, 12'h0FF, 12'h200, 12'hFFF, 12'h800};
    for (int index = 0; index < 7; index++)
      check_unmapped(gaps[index]);
    for (int offset = 5; offset < 16; offset++)
      if (offset != int'(CH_CARR_PHASE_NOW) && offset != int'(CH_CODE_PHASE_NOW)
          && offset != int'(CH_CODE_STATE_NOW))
        check_unmapped(channel_address(offset, 4'(offset)));

    // A full load takes the data sign from CODE_STATE bit 30
    chip_write(channel_address(9, CH_CODE_STATE), {2'b01, 10'd500, 20'h1_2345});
    chip_write(channel_address(9, CH_CODE_STEP), 32'h0);
    chip_write(ADDR_LOAD_NOW, 32'h0000_0200);
    play_constant(8'd1, 8'd1, 10, RATED_PERIOD);
    #(cycles_ns(120));
    chip_check(channel_address(9, CH_CODE_STATE_NOW), {2'b01, 10'd500, 20'h1_2345}, 32'hFFFF_FFFF);
    chip_write(channel_address(9, CH_CODE_STATE), {2'b00, 10'd501, 20'h5_4321});
    chip_write(ADDR_LOAD_NOW, 32'h0000_0200);
    play_constant(8'd1, 8'd1, 2, RATED_PERIOD);
    #(cycles_ns(120));
    chip_check(channel_address(9, CH_CODE_STATE_NOW), {2'b00, 10'd501, 20'h5_4321}, 32'hFFFF_FFFF);

    // The armed mask and the shadows after an engine reset
    chip_write(ADDR_SOFT_RESET, 32'h1);
    new_generation();
    chip_check(ADDR_LOAD_AT_EPOCH, 32'h0, 32'hFFFF_FFFF);
    chip_check(ADDR_INT_LEN, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    for (int offset = 0; offset < 5; offset++)
      chip_check(channel_address(13, 4'(offset)), shadow_pattern(13, offset, 1'b1) & shadow_bits(offset),
                 32'hFFFF_FFFF);

    // The ring under test_mode, then a functional reset with ring_load low
    test_mode_ring();
    expect_now_check[dut_position] = 1'b0;
    expect_nothing(dut_position);
    ring_command[dut_position] = 48'h0;
    ring_shift();
    power_on_reset();
    repeat (3)
      @(posedge ring_clk);
    chip_command(ring_write_word(ADDR_LOAD_CANCEL, 32'h0000_FFFF),
                 ring_response(STATUS_NOT_EXECUTED, ADDR_LOAD_CANCEL, 32'h0), {48{1'b1}});
    chip_check(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    ring_flush();
  endtask

  // =========================================================================
  // Ring chain run
  // =========================================================================

  // Model of the neighbours as the host sees them: chain positions 0, 1, 3, 4
  logic [31:0] neighbour_scratch[4];
  logic        neighbour_first  [4];

  task automatic neighbour_setup();
    for (int index = 0; index < 4; index++) begin
      neighbour_scratch[index] = '0;
      neighbour_first[index]   = 1'b1;
    end
  endtask

  initial
    neighbour_setup();

  function automatic int neighbour_of(input int chip);
    return chip < 2 ? chip : chip - 1;
  endfunction

  // Expectations of the neighbours for the commands now in ring_command
  task automatic expect_neighbours();
    int          index;
    logic [31:0] scratch;
    for (int chip = 0; chip < chain_length; chip++) begin
      if (chip == dut_position)
        continue;
      index = neighbour_of(chip);
      if (!neighbour_answering[index]) begin
        expect_answer(chip, ring_command[chip], {48{1'b1}});
        continue;
      end
      scratch = neighbour_scratch[index];
      expect_answer(chip, neighbour_answer(ring_command[chip], neighbour_first[index], scratch), {48{1'b1}});
      neighbour_scratch[index] = scratch;
      neighbour_first[index]   = 1'b0;
    end
  endtask

  // One frame: a command for every neighbour and one for the chip
  task automatic chain_frame(input logic [47:0] neighbour_command[4], input logic [47:0] command,
                             input logic [47:0] value, input logic [47:0] mask);
    for (int chip = 0; chip < chain_length; chip++)
      ring_command[chip] = (chip == dut_position) ? command : neighbour_command[neighbour_of(chip)];
    expect_neighbours();
    expect_answer(dut_position, value, mask);
    ring_frame();
  endtask

  task automatic run_ring_chain();
    logic [47:0] others[4];
    logic [47:0] all_ones;
    all_ones     = {48{1'b1}};
    watchdog_us  = 2000.0;
    chain_mode   = 1'b1;
    chain_length = 5;
    dut_position = 2;
    neighbour_restart = 1'b1;
    #10;
    neighbour_restart = 1'b0;
    power_on_reset();
    repeat (3)
      @(posedge ring_clk);

    // First commands of every chip are refused
    for (int index = 0; index < 4; index++)
      others[index] = ring_read_word(ADDR_ID);
    chain_frame(others, ring_read_word(ADDR_ID), ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0), all_ones);

    // Every chip keeps its own scratch value
    for (int index = 0; index < 4; index++)
      others[index] = ring_write_word(ADDR_SCRATCH, 32'h1111_0000 * (index + 1));
    chain_frame(others, ring_write_word(ADDR_SCRATCH, 32'hA5A5_0001),
                ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0), all_ones);
    for (int index = 0; index < 4; index++)
      others[index] = ring_read_word(ADDR_SCRATCH);
    chain_frame(others, ring_read_word(ADDR_ID), ring_response(STATUS_DONE, ADDR_ID, ID_RESET), all_ones);
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'hA5A5_0001),
                all_ones);

    // No-ops: all zero, another operation, and unmapped, read-only and write-only accesses
    for (int index = 0; index < 4; index++)
      others[index] = 48'h0;
    chain_frame(others, 48'h0, {STATUS_NOOP, 44'h0}, all_ones);
    for (int index = 0; index < 4; index++)
      others[index] = {OP_RAW_NOOP, 12'h00F, 32'hDEAD_BEEF};
    chain_frame(others, {OP_RAW_NOOP, ADDR_SCRATCH, 32'hDEAD_BEEF}, {STATUS_NOOP, 44'h0}, all_ones);
    chain_frame(others, {4'h7, ADDR_SCRATCH, 32'h0BAD_0BAD}, {STATUS_NOOP, 44'h0}, all_ones);
    chain_frame(others, ring_read_word(12'h00D), ring_response(STATUS_UNMAPPED, 12'h00D, 32'h0), all_ones);
    chain_frame(others, ring_write_word(12'h0F0, 32'h1234_5678), ring_response(STATUS_UNMAPPED, 12'h0F0, 32'h0),
                all_ones);
    chain_frame(others, ring_read_word(12'h200), ring_response(STATUS_UNMAPPED, 12'h200, 32'h0), all_ones);
    chain_frame(others, ring_write_word(ADDR_ID, 32'h0), ring_response(STATUS_DONE, ADDR_ID, 32'h0), all_ones);
    chain_frame(others, ring_read_word(ADDR_LOAD_NOW), ring_response(STATUS_DONE, ADDR_LOAD_NOW, 32'h0), all_ones);
    chain_frame(others, ring_read_word(ADDR_ID), ring_response(STATUS_DONE, ADDR_ID, ID_RESET), all_ones);
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'hA5A5_0001),
                all_ones);

    // The chip held in rst_n over whole frames and released in the middle of
    // one. The neighbours' commands are writes that the chip would execute if
    // its stage slipped, so the chip's registers show any such slip.
    rst_n = 1'b0;
    others[0] = ring_write_word(ADDR_SCRATCH, 32'h0BAD_0001);
    others[1] = ring_write_word(ADDR_CTRL, 32'h0000_0003);
    others[2] = ring_write_word(ADDR_INT_LEN, 32'h0BAD_0003);
    others[3] = ring_write_word(ADDR_SCRATCH, 32'h0BAD_0004);
    chain_frame(others, ring_write_word(ADDR_SCRATCH, 32'h0BAD_0000), ring_write_word(ADDR_SCRATCH, 32'h0BAD_0000),
                all_ones);
    chain_frame(others, ring_write_word(ADDR_CTRL, 32'h0000_0002), ring_write_word(ADDR_CTRL, 32'h0000_0002),
                all_ones);
    for (int chip = 0; chip < chain_length; chip++)
      ring_command[chip] = (chip == dut_position) ? ring_read_word(ADDR_SCRATCH) : others[neighbour_of(chip)];
    expect_neighbours();
    expect_answer(dut_position, ring_response(STATUS_NOT_EXECUTED, ADDR_SCRATCH, 32'h0), all_ones);
    fork
      ring_shift();
      begin
        repeat (100)
          @(negedge ring_clk);
        rst_n = 1'b1;
      end
    join
    ring_load_pulse(load_cycles);
    for (int index = 0; index < 4; index++)
      others[index] = ring_read_word(ADDR_SCRATCH);
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0), all_ones);
    chain_frame(others, ring_read_word(ADDR_CTRL), ring_response(STATUS_DONE, ADDR_CTRL, 32'h0), all_ones);
    chain_frame(others, ring_read_word(ADDR_INT_LEN), ring_response(STATUS_DONE, ADDR_INT_LEN, INT_LEN_RESET),
                all_ones);

    // rst_n during a load: the chip answers before the reset or not at all
    chain_frame(others, ring_write_word(ADDR_SCRATCH, 32'h7777_0001), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0),
                all_ones);
    for (int chip = 0; chip < chain_length; chip++)
      ring_command[chip] = (chip == dut_position) ? ring_read_word(ADDR_SCRATCH) : others[neighbour_of(chip)];
    expect_neighbours();
    expect_either(dut_position, ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h7777_0001), all_ones,
                  ring_read_word(ADDR_SCRATCH));
    ring_shift();
    fork
      ring_load_pulse(load_cycles);
      begin
        #180;
        rst_n = 1'b0;
      end
    join
    chain_frame(others, ring_read_word(ADDR_ID), ring_read_word(ADDR_ID), all_ones);
    for (int chip = 0; chip < chain_length; chip++)
      ring_command[chip] = (chip == dut_position) ? ring_read_word(ADDR_ID) : others[neighbour_of(chip)];
    expect_neighbours();
    expect_answer(dut_position, ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0), all_ones);
    fork
      ring_shift();
      begin
        repeat (30)
          @(negedge ring_clk);
        rst_n = 1'b1;
      end
    join
    ring_load_pulse(load_cycles);
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0), all_ones);

    // clk held: the chip does not answer and the host sees its own command.
    // The frame after it is shifted without a load before clk runs again, so
    // that the chip holds nothing that it could take for a command.
    chain_frame(others, ring_write_word(ADDR_SCRATCH, 32'h2222_0001), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h0),
                all_ones);
    clk_stop();
    chain_frame(others, ring_write_word(ADDR_SCRATCH, 32'h2222_0002), ring_write_word(ADDR_SCRATCH, 32'h2222_0002),
                all_ones);
    for (int chip = 0; chip < chain_length; chip++) begin
      ring_command[chip] = 48'h0;
      expect_answer(chip, 48'h0, all_ones);
    end
    ring_shift();
    clk_start();
    repeat (20)
      @(posedge ring_clk);

    // ring_load fell before clk took the write, so it is not executed
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h2222_0001),
                all_ones);
    chain_frame(others, ring_read_word(ADDR_ID), ring_response(STATUS_DONE, ADDR_ID, ID_RESET), all_ones);

    // A neighbour that does not answer leaves its command for the host
    neighbour_answering[1] = 1'b0;
    chain_frame(others, ring_read_word(ADDR_SCRATCH), ring_response(STATUS_DONE, ADDR_SCRATCH, 32'h2222_0001),
                all_ones);
    neighbour_answering[1] = 1'b1;
    chain_frame(others, ring_read_word(ADDR_CTRL), ring_response(STATUS_DONE, ADDR_CTRL, 32'h0), all_ones);
    chain_frame(others, ring_read_word(ADDR_INT_LEN), ring_response(STATUS_DONE, ADDR_INT_LEN, INT_LEN_RESET),
                all_ones);
    ring_flush();
  endtask

  // =========================================================================
  // Lane clock gates
  // =========================================================================

  // Every clk edge that a lane's gate passes or holds is judged against the
  // enable rule, GATE_LAG edges late, so that a frame header on the bus can
  // still mark the cycles of DRAIN and READOUT before it. The last GATE_LAG
  // edges of a run stay unjudged. Each edge is expected open, shut or free,
  // where free means that the bench cannot know the cycle (a synchronizer,
  // a ring command or a pipeline latency inside the windows below).
  localparam logic [1:0] GATE_SHUT = 2'd0;
  localparam logic [1:0] GATE_OPEN = 2'd1;
  localparam logic [1:0] GATE_FREE = 2'd2;

  localparam int  NUM_LANES         = NUM_CH / 4;
  localparam int  GATE_LAG          = 512;
  localparam int  GATE_RING         = 1024;
  localparam int  WINDOW_MAX        = 96;
  localparam int  WRITE_MAX         = 64;
  localparam int  REQUEST_MAX       = 8;
  localparam int  GATE_MESSAGES     = 6;

  // Uncertainty of each source, in clk cycles unless named otherwise.
  // A FIFO write closer than SYNC_NS to a clk edge may be taken by either
  // edge of the two-flop synchronizer. A ring command executes 2 to 12
  // cycles after the request edge (synchronizer and the wait of a NOW read),
  // the clear pass ends up to CLEAR_SLACK cycles after its 512 cycles, and
  // READOUT ends between READOUT_EARLY cycles before and READOUT_LATE
  // cycles after the last word of the frame's last block. DRAIN and READOUT
  // start at most READOUT_LEAD cycles before the first header, or before the
  // first of the packets that lead up to it with gaps shorter than that
  // (dumps sent ahead of the first block).
  localparam real SYNC_NS           = 0.5;
  localparam int  EXEC_FIRST        = 2;
  localparam int  EXEC_LAST         = 12;
  localparam int  RELEASE_SLACK     = 40;
  localparam int  ENGINE_RESET_LEN  = 32;
  localparam int  CLEAR_LEN         = 512;
  localparam int  CLEAR_SLACK       = 16;
  localparam int  NOW_SLACK         = 12;
  localparam int  READOUT_LEAD      = 64;
  localparam int  READOUT_EARLY     = 48;
  localparam int  READOUT_LATE      = 8;
  localparam int  FIFO_DEPTH        = 8;
  localparam int  PORT_EDGES        = 3;

  localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;

  longint     clk_edges;
  realtime    clk_edge_time;
  logic       gate_check;
  logic       gate_started;
  longint     gate_first_edge;
  longint     gate_judged;

  // The probes are bound to the kit's gate cell, which the bench of record
  // may not do, so the check runs only in a build that adds tb/gate_probe.sv
  // and asks for it with +gate_check
  initial begin
    clk_edges       = 0;
    clk_edge_time   = 0;
    gate_check      = $test$plusargs("gate_check");
    gate_started    = 1'b0;
    gate_first_edge = NEVER;
    gate_judged     = 0;
  end

  // -------------------------------------------------------------------------
  // Windows of the rule
  // -------------------------------------------------------------------------

  // A window covers clk edges directly (resets act at once) or slot-3
  // cycles, whose enable holds for the four edges from two edges later.
  logic   window_used [WINDOW_MAX];
  logic   window_open [WINDOW_MAX];
  logic   window_edge [WINDOW_MAX];
  longint window_start[WINDOW_MAX];
  longint window_end  [WINDOW_MAX];
  int     reset_window;
  int     readout_window;
  int     test_window;
  logic   gate_overflow;

  initial begin
    for (int index = 0; index < WINDOW_MAX; index++) begin
      window_used[index]  = 1'b0;
      window_open[index]  = 1'b0;
      window_edge[index]  = 1'b0;
      window_start[index] = 0;
      window_end[index]   = 0;
    end
    reset_window   = -1;
    readout_window = -1;
    test_window    = -1;
    gate_overflow  = 1'b0;
  end

  function automatic int add_window(input logic open, input logic on_edges, input longint first, input longint last);
    for (int index = 0; index < WINDOW_MAX; index++) begin
      if (!window_used[index] || window_end[index] < gate_judged - 16) begin
        window_used[index]  = 1'b1;
        window_open[index]  = open;
        window_edge[index]  = on_edges;
        window_start[index] = first;
        window_end[index]   = last;
        return index;
      end
    end
    gate_overflow = 1'b1;
    return -1;
  endfunction

  task automatic close_window(inout int index, input longint last);
    if (index >= 0 && window_end[index] > last)
      window_end[index] = last;
    index = -1;
  endtask

  // A reset ends every open condition of the engine
  task automatic cut_open_windows(input longint at);
    for (int index = 0; index < WINDOW_MAX; index++)
      if (window_used[index] && window_open[index] && !window_edge[index] && window_end[index] > at
          && window_start[index] < at)
        window_end[index] = at;
    readout_window = -1;
  endtask

  // -------------------------------------------------------------------------
  // FIFO occupancy, one model for each slot phase
  // -------------------------------------------------------------------------

  // Phase p has its slot-3 cycles at clk_edges % 4 == p. fifo_low and
  // fifo_high bound the words that the read side sees; a write that may be
  // dropped or cut by a reset counts in fifo_high only. A write near a clk
  // edge reaches the read side one cycle early in timing 0 and late in
  // timing 1, and a slot counts only where both timings agree.
  int         fifo_low [2][4];
  int         fifo_high[2][4];
  realtime    write_time [WRITE_MAX];
  logic       write_sure [WRITE_MAX];
  longint     write_early[WRITE_MAX];
  longint     write_late [WRITE_MAX];
  logic       write_seen [2][WRITE_MAX];
  logic       write_used [WRITE_MAX];
  int         write_backlog[2];
  longint     port_blocked_until;
  int         port_tail;

  // Slot-3 records: FIFO not empty, and a lane busy with a load request
  logic [1:0] slot_fifo[4][GATE_RING];
  logic [1:0] slot_busy[4][GATE_RING];

  // Load requests waiting for a sample, per phase
  logic       load_wait [4];
  logic       load_doubt[4];
  logic       load_sure;
  longint     load_last;

  initial begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int timing = 0; timing < 2; timing++) begin
        fifo_low[timing][phase]  = 0;
        fifo_high[timing][phase] = 0;
      end
      load_wait[phase]  = 1'b0;
      load_doubt[phase] = 1'b0;
      for (int index = 0; index < GATE_RING; index++) begin
        slot_fifo[phase][index] = GATE_FREE;
        slot_busy[phase][index] = GATE_FREE;
      end
    end
    for (int index = 0; index < WRITE_MAX; index++) begin
      write_time[index]    = 0;
      write_sure[index]    = 1'b0;
      write_early[index]   = -1;
      write_late[index]    = -1;
      write_seen[0][index] = 1'b0;
      write_seen[1][index] = 1'b0;
      write_used[index]    = 1'b0;
    end
    write_backlog[0]   = 0;
    write_backlog[1]   = 0;
    port_blocked_until = -1;
    port_tail          = PORT_EDGES;
    load_sure          = 1'b0;
    load_last          = 0;
  end

  // Words written but not yet seen by the read side, and the most seen
  function automatic int fifo_backlog();
    int count;
    int most;
    count = 0;
    most  = 0;
    for (int index = 0; index < WRITE_MAX; index++)
      if (write_used[index] && !write_seen[0][index])
        count++;
    for (int timing = 0; timing < 2; timing++)
      for (int phase = 0; phase < 4; phase++)
        if (fifo_high[timing][phase] > most)
          most = fifo_high[timing][phase];
    return most + count;
  endfunction

  // Every adc_clk edge writes the sample captured at the edge before. The
  // write may be lost while the port leaves a reset, or dropped when the
  // write side, which sees the read pointer two adc_clk edges late, may
  // take the FIFO for full.
  always @(posedge adc_clk) begin
    logic sure;
    logic placed;
    if (gate_started) begin
      sure = 1'b1;
      if (!rst_n || clk_edges <= port_blocked_until) begin
        sure      = 1'b0;
        port_tail = PORT_EDGES;
      end else if (port_tail > 0) begin
        sure = 1'b0;
        port_tail--;
      end
      if (write_backlog[1] + 1 >= FIFO_DEPTH - 1)
        sure = 1'b0;

      // Beyond a full FIFO a write that may be dropped adds nothing to the bounds
      if (sure || write_backlog[0] < FIFO_DEPTH) begin
        placed = 1'b0;
        for (int index = 0; index < WRITE_MAX && !placed; index++) begin
          if (!write_used[index]) begin
            write_used[index]    = 1'b1;
            write_time[index]    = $realtime;
            write_sure[index]    = sure;
            write_early[index]   = -1;
            write_late[index]    = -1;
            write_seen[0][index] = 1'b0;
            write_seen[1][index] = 1'b0;
            placed               = 1'b1;
          end
        end
        if (!placed)
          gate_overflow = 1'b1;
      end
      write_backlog[1] = write_backlog[0];
      write_backlog[0] = fifo_backlog();
    end
  end

  // The first clk edge after a write starts its synchronizer, and the read
  // side sees the word one cycle after that edge
  task automatic fifo_cycle(input longint cycle, input realtime now, input realtime previous);
    int         phase;
    int         high_new[2];
    int         low_new [2];
    logic [1:0] state   [2];
    for (int timing = 0; timing < 2; timing++) begin
      high_new[timing] = 0;
      low_new[timing]  = 0;
    end
    for (int index = 0; index < WRITE_MAX; index++) begin
      if (!write_used[index])
        continue;
      if (write_early[index] < 0) begin
        write_early[index] = cycle + 1;
        write_late[index]  = cycle + 1;
        if (write_time[index] - previous < SYNC_NS)
          write_early[index] = cycle;
        if (now - write_time[index] < SYNC_NS)
          write_late[index] = cycle + 2;
      end
      for (int timing = 0; timing < 2; timing++) begin
        if (!write_seen[timing][index] && (timing == 0 ? write_early[index] : write_late[index]) <= cycle) begin
          write_seen[timing][index] = 1'b1;
          high_new[timing]++;
          if (write_sure[index])
            low_new[timing]++;
        end
      end
      if (write_seen[0][index] && write_seen[1][index])
        write_used[index] = 1'b0;
    end
    for (int timing = 0; timing < 2; timing++) begin
      for (int model = 0; model < 4; model++) begin
        fifo_high[timing][model] += high_new[timing];
        fifo_low[timing][model]  += low_new[timing];
        if (fifo_high[timing][model] > FIFO_DEPTH)
          fifo_high[timing][model] = FIFO_DEPTH;
        if (fifo_low[timing][model] > fifo_high[timing][model])
          fifo_low[timing][model] = fifo_high[timing][model];
      end
    end

    // Slot-3 cycle of one phase: pop, and the load request term
    phase = int'(cycle % 4);
    for (int timing = 0; timing < 2; timing++) begin
      if (fifo_low[timing][phase] > 0)
        state[timing] = GATE_OPEN;
      else if (fifo_high[timing][phase] > 0)
        state[timing] = GATE_FREE;
      else
        state[timing] = GATE_SHUT;
      if (fifo_low[timing][phase] > 0)
        fifo_low[timing][phase]--;
      if (fifo_high[timing][phase] > 0)
        fifo_high[timing][phase]--;
    end
    slot_fifo[phase][cycle % GATE_RING] = state[0] == state[1] ? state[0] : GATE_FREE;
    if (!load_wait[phase]) begin
      slot_busy[phase][cycle % GATE_RING] = GATE_SHUT;
    end else begin
      if (slot_fifo[phase][cycle % GATE_RING] == GATE_OPEN && cycle > load_last) begin
        load_wait[phase] = 1'b0;
      end else if (slot_fifo[phase][cycle % GATE_RING] != GATE_SHUT) begin
        load_doubt[phase] = 1'b1;
      end
      if (load_wait[phase] && load_sure && !load_doubt[phase] && cycle >= load_last + 8)
        slot_busy[phase][cycle % GATE_RING] = GATE_OPEN;
      else if (load_wait[phase])
        slot_busy[phase][cycle % GATE_RING] = GATE_FREE;
      else
        slot_busy[phase][cycle % GATE_RING] = GATE_SHUT;
    end
  endtask

  task automatic fifo_clear(input logic high_too);
    for (int timing = 0; timing < 2; timing++) begin
      for (int phase = 0; phase < 4; phase++) begin
        fifo_low[timing][phase] = 0;
        if (high_too)
          fifo_high[timing][phase] = 0;
      end
    end
    for (int index = 0; index < WRITE_MAX; index++) begin
      if (high_too)
        write_used[index] = 1'b0;
      else
        write_sure[index] = 1'b0;
    end
    if (high_too) begin
      write_backlog[0] = 0;
      write_backlog[1] = 0;
    end
  endtask

  task automatic loads_doubt();
    for (int phase = 0; phase < 4; phase++)
      load_doubt[phase] = 1'b1;
  endtask

  task automatic loads_clear();
    for (int phase = 0; phase < 4; phase++)
      load_wait[phase] = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Slot phases
  // -------------------------------------------------------------------------

  // The slot counter restarts with every reset. Its phase is learnt from
  // the first change of a gate after the reset, and every later change must
  // keep it.
  longint phase_cuts[$];
  int     gate_phase;
  longint phase_learnt_at;

  initial begin
    gate_phase      = -1;
    phase_learnt_at = 0;
  end

  task automatic add_phase_cut(input longint at);
    int position;
    position = phase_cuts.size();
    while (position > 0 && phase_cuts[position - 1] > at)
      position--;
    phase_cuts.insert(position, at);
  endtask

  // -------------------------------------------------------------------------
  // Ring commands that act on the gates
  // -------------------------------------------------------------------------

  localparam int FIRST_PENDING = 0;
  localparam int FIRST_DOUBT   = 1;
  localparam int FIRST_USED    = 2;

  logic [47:0] ring_mirror;
  int          ring_mirror_bits;
  logic        ring_load_seen;
  int          ring_release_edges;
  int          ring_load_falls;
  int          first_command;
  longint      engine_busy_until;

  logic [47:0] request_command[REQUEST_MAX];
  logic        request_used   [REQUEST_MAX];
  logic        request_known  [REQUEST_MAX];
  logic        request_may    [REQUEST_MAX];
  logic        request_sure   [REQUEST_MAX];
  logic        request_early  [REQUEST_MAX];
  longint      request_edge   [REQUEST_MAX];
  longint      request_last   [REQUEST_MAX];
  int          request_falls  [REQUEST_MAX];

  initial begin
    ring_mirror        = '0;
    ring_mirror_bits   = 0;
    ring_load_seen     = 1'b0;
    ring_release_edges = 0;
    ring_load_falls    = 0;
    first_command      = FIRST_PENDING;
    engine_busy_until  = -1;
    for (int index = 0; index < REQUEST_MAX; index++) begin
      request_command[index] = '0;
      request_used[index]    = 1'b0;
      request_known[index]   = 1'b0;
      request_may[index]     = 1'b0;
      request_sure[index]    = 1'b0;
      request_early[index]   = 1'b0;
      request_edge[index]    = 0;
      request_last[index]    = 0;
      request_falls[index]   = 0;
    end
  end

  always @(negedge ring_load)
    ring_load_falls++;

  // The stage shifts while ring_load is low, also during rst_n, and raises
  // a request at the first edge with ring_load high once its reset is over
  always @(posedge ring_clk) begin
    if (!ring_load) begin
      ring_mirror = {ring_mirror[46:0], dut_ring_din};
      if (ring_mirror_bits < 48)
        ring_mirror_bits++;
      ring_load_seen = 1'b0;
    end
    if (!rst_n) begin
      ring_release_edges = 0;
      ring_load_seen     = 1'b0;
    end else begin
      if (ring_release_edges < 8)
        ring_release_edges++;
      if (ring_load && !ring_load_seen) begin
        ring_load_seen = 1'b1;
        if (gate_started)
          gate_request(ring_mirror, ring_mirror_bits == 48, ring_release_edges <= 3);
        ring_mirror_bits = 0;
      end
    end
  end

  function automatic logic is_now_read(input logic [47:0] command);
    int channel;
    if (command[47:44] != OP_READ || command[43:32] < ADDR_CH_BASE)
      return 1'b0;
    channel = int'(command[43:32] - ADDR_CH_BASE) / CH_STRIDE;
    return channel < NUM_CH && (command[35:32] == CH_CARR_PHASE_NOW || command[35:32] == CH_CODE_PHASE_NOW
                                || command[35:32] == CH_CODE_STATE_NOW);
  endfunction

  function automatic logic is_load(input logic [47:0] command);
    return command[47:44] == OP_WRITE && (command[43:32] == ADDR_LOAD_NOW || command[43:32] == ADDR_LOAD_STEPS)
           && command[NUM_CH - 1:0] != '0;
  endfunction

  function automatic logic is_soft_reset(input logic [47:0] command, input int lsb);
    return command[47:44] == OP_WRITE && command[43:32] == ADDR_SOFT_RESET && command[lsb];
  endfunction

  task automatic gate_request(input logic [47:0] command, input logic known, input logic near_release);
    logic may;
    logic sure;
    may  = 1'b1;
    sure = known && !near_release;
    if (near_release || first_command == FIRST_DOUBT) begin
      sure = 1'b0;
    end else if (first_command == FIRST_PENDING) begin
      may = 1'b0;
    end
    if (near_release && first_command == FIRST_PENDING)
      first_command = FIRST_DOUBT;
    if ((is_load(command) || is_now_read(command)) && clk_edges + EXEC_FIRST <= engine_busy_until)
      sure = 1'b0;
    for (int index = 0; index < REQUEST_MAX; index++) begin
      if (!request_used[index]) begin
        request_used[index]    = 1'b1;
        request_command[index] = command;
        request_known[index]   = known;
        request_may[index]     = may;
        request_sure[index]    = sure;
        request_early[index]   = 1'b1;
        request_edge[index]    = clk_edges;
        request_last[index]    = clk_edges + EXEC_LAST + (near_release ? RELEASE_SLACK : 0);
        request_falls[index]   = ring_load_falls;
        return;
      end
    end
    gate_overflow = 1'b1;
  endtask

  // Effects that may have begun from the earliest cycle of execution
  task automatic request_begins(input int index);
    logic [47:0] command;
    logic        known;
    longint      first;
    longint      last;
    command = request_command[index];
    known   = request_known[index];
    first   = request_edge[index] + EXEC_FIRST;
    last    = request_last[index];
    if (!known || is_soft_reset(command, SOFT_RESET_ENGINE_LSB)
        || is_soft_reset(command, SOFT_RESET_SAMPLE_LSB)) begin
      fifo_clear(1'b0);
      if (last + ENGINE_RESET_LEN + 2 > port_blocked_until)
        port_blocked_until = last + ENGINE_RESET_LEN + 2;
      port_tail = PORT_EDGES;
    end
    if (!known || is_soft_reset(command, SOFT_RESET_ENGINE_LSB)) begin
      loads_doubt();
      if (last + ENGINE_RESET_LEN + 2 > engine_busy_until)
        engine_busy_until = last + ENGINE_RESET_LEN + 2;
      add_phase_cut(first);
    end
    if (!known || is_load(command)) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (!load_wait[phase])
          load_doubt[phase] = 1'b0;
        load_wait[phase] = 1'b1;
      end
      load_sure = 1'b0;
      load_last = last;
    end
  endtask

  // Effects known once the request has certainly been executed or not
  task automatic request_ends(input int index);
    logic [47:0] command;
    logic        known;
    logic        sure;
    longint      first;
    longint      last;
    longint      clear_end;
    int          unused;
    command = request_command[index];
    known   = request_known[index];
    sure    = request_sure[index] && request_falls[index] == ring_load_falls;
    first   = request_edge[index] + EXEC_FIRST;
    last    = request_last[index];
    if (request_falls[index] == ring_load_falls)
      first_command = FIRST_USED;
    else if (first_command == FIRST_PENDING)
      first_command = FIRST_DOUBT;
    clear_end = last + ENGINE_RESET_LEN + 2 + CLEAR_LEN + CLEAR_SLACK;
    if (!known) begin
      unused = add_window(1'b0, 1'b1, first, clear_end);
      unused = add_window(1'b0, 1'b0, first, clear_end);
      return;
    end
    if (is_soft_reset(command, SOFT_RESET_ENGINE_LSB)) begin
      if (sure) begin
        fifo_clear(1'b1);
        loads_clear();
        cut_open_windows(last);
        unused = add_window(1'b0, 1'b1, first, last + 1);
        unused = add_window(1'b1, 1'b1, last + 2, first + ENGINE_RESET_LEN);
        unused = add_window(1'b1, 1'b0, last, first + ENGINE_RESET_LEN + CLEAR_LEN);
        unused = add_window(1'b0, 1'b0, first + ENGINE_RESET_LEN + CLEAR_LEN, clear_end);
      end else if (request_may[index]) begin
        unused = add_window(1'b0, 1'b1, first, clear_end);
        unused = add_window(1'b0, 1'b0, first, clear_end);
      end
    end
    if (is_soft_reset(command, SOFT_RESET_SAMPLE_LSB) && sure)
      fifo_clear(1'b1);
    if (is_load(command) && sure && request_may[index] && load_last == last)
      load_sure = 1'b1;
    if (is_now_read(command) && request_may[index])
      unused = add_window(1'b0, 1'b0, first, last + NOW_SLACK);
  endtask

  task automatic requests_cycle(input longint cycle);
    for (int index = 0; index < REQUEST_MAX; index++) begin
      if (!request_used[index])
        continue;
      if (request_early[index] && cycle >= request_edge[index] + EXEC_FIRST) begin
        request_early[index] = 1'b0;
        if (request_may[index])
          request_begins(index);
      end
      if (cycle >= request_last[index]) begin
        request_ends(index);
        request_used[index] = 1'b0;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets, test mode and frames on the bus
  // -------------------------------------------------------------------------

  always @(negedge rst_n) begin
    longint at;
    int     unused;
    at = clk_edges;
    if (!gate_started && gate_check) begin
      gate_started    = 1'b1;
      gate_first_edge = at + 2;
      gate_judged     = at + 1;
    end
    cut_open_windows(at);
    if (test_window >= 0 && !test_mode)
      close_window(test_window, at + 1);
    unused = add_window(1'b0, 1'b1, at, at + 1);
    close_window(reset_window, at);
    reset_window = add_window(1'b1, 1'b1, at + 2, NEVER);
    fifo_clear(1'b1);
    loads_clear();
    add_phase_cut(at);
    for (int index = 0; index < REQUEST_MAX; index++)
      request_used[index] = 1'b0;
    first_command     = FIRST_PENDING;
    engine_busy_until = -1;
    port_tail         = PORT_EDGES;
  end

  always @(posedge rst_n) begin
    longint at;
    int     unused;
    if (gate_started) begin
      at = clk_edges;
      close_window(reset_window, at + 2);
      unused = add_window(1'b1, 1'b0, at - 8, at + CLEAR_LEN);
      unused = add_window(1'b0, 1'b0, at + CLEAR_LEN, at + 2 + CLEAR_LEN + CLEAR_SLACK);
      port_tail = PORT_EDGES;
    end
  end

  // Under test_mode the sample port runs on clk, so nothing is judged until
  // the next rst_n after it
  always @(posedge test_mode) begin
    if (gate_started && test_window < 0)
      test_window = add_window(1'b0, 1'b1, clk_edges, NEVER);
  end

  int     readout_words;
  longint bus_chain_start;
  longint bus_last_valid;

  initial begin
    readout_words   = 0;
    bus_chain_start = 0;
    bus_last_valid  = -1;
  end

  always @(posedge rd_clk) begin
    longint at;
    longint frame_end;
    int     unused;
    at = clk_edges;
    if (gate_started && rst_n) begin
      if (rd_valid) begin
        if (bus_last_valid < 0 || at - bus_last_valid > READOUT_LEAD)
          bus_chain_start = at;
        bus_last_valid = at;
      end
      if (readout_words > 0 && rd_valid && !rd_first) begin
        readout_words--;
      end else begin
        if (readout_words > 0) begin
          close_window(readout_window, at);
          unused = add_window(1'b0, 1'b0, at, at + READOUT_LATE);
          readout_words = 0;
        end
        if (rd_valid && rd_first) begin
          readout_words = packet_length(rd_data) - 1;
          if (rd_data[15:14] == KIND_HIST && rd_data[12:8] == 0) begin
            close_window(readout_window, at);
            unused         = add_window(1'b0, 1'b0, bus_chain_start - READOUT_LEAD, at - 1);
            readout_window = add_window(1'b1, 1'b0, at, NEVER);
          end
          if (rd_data[15:14] == KIND_HIST && int'(rd_data[12:8]) == NUM_CH - 1 && readout_window >= 0) begin
            frame_end = at + 2 * BLOCK_LENGTH;
            close_window(readout_window, frame_end - READOUT_EARLY);
            unused = add_window(1'b0, 1'b0, frame_end - READOUT_EARLY, frame_end + READOUT_LATE);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Observation and judgement
  // -------------------------------------------------------------------------

  logic       gate_seen [GATE_UNITS][GATE_RING];
  realtime    gate_time [GATE_RING];
  int         gate_count[GATE_UNITS];
  longint     gate_expected[3];
  int         gate_errors;
  logic       gate_failing[GATE_UNITS];

  initial begin
    for (int unit = 0; unit < GATE_UNITS; unit++) begin
      gate_count[unit]   = 0;
      gate_failing[unit] = 1'b0;
      for (int index = 0; index < GATE_RING; index++)
        gate_seen[unit][index] = 1'b0;
    end
    for (int index = 0; index < GATE_RING; index++)
      gate_time[index] = 0;
    for (int index = 0; index < 3; index++)
      gate_expected[index] = 0;
    gate_errors = 0;
  end

  always @(posedge clk) begin
    realtime previous;
    previous      = clk_edge_time;
    clk_edges++;
    clk_edge_time = $realtime;
    if (gate_started) begin
      requests_cycle(clk_edges);
      fifo_cycle(clk_edges, clk_edge_time, previous);
    end
  end

  // Gated edges are counted at the falling edge of clk that follows them
  always @(negedge clk) begin
    if (gate_started) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (gate_pulses[lane] - gate_count[lane] > 1)
          note_error($sformatf("lane %0d clock gate gave %0d edges in one clk cycle", lane,
                         gate_pulses[lane] - gate_count[lane]));
        gate_seen[lane][clk_edges % GATE_RING] = gate_pulses[lane] != gate_count[lane];
        gate_count[lane] = gate_pulses[lane];
      end
      gate_time[clk_edges % GATE_RING] = clk_edge_time;
      while (gate_judged < clk_edges - GATE_LAG)
        gate_judge(++gate_judged);
      if (error_count >= 30)
        -> too_many_errors;
    end
  end

  function automatic logic [1:0] gate_or(input logic [1:0] left, input logic [1:0] right);
    if (left == GATE_OPEN || right == GATE_OPEN)
      return GATE_OPEN;
    if (left == GATE_FREE || right == GATE_FREE)
      return GATE_FREE;
    return GATE_SHUT;
  endfunction

  // Enable at an edge for one phase, from the slot-3 cycle whose register
  // value the edge sees, and from the windows over that cycle
  function automatic logic [1:0] gate_rule(input int phase, input longint edge_index);
    longint     slot;
    logic [1:0] result;
    slot   = edge_index - 2 - ((edge_index - 2 - phase) % 4 + 4) % 4;
    result = GATE_SHUT;
    for (int back = 0; back < 12; back += 4) begin
      if (slot - back < gate_first_edge)
        result = gate_or(result, GATE_FREE);
      else
        result = gate_or(result, slot_fifo[phase][(slot - back) % GATE_RING]);
    end
    if (slot >= gate_first_edge)
      result = gate_or(result, slot_busy[phase][slot % GATE_RING]);
    for (int index = 0; index < WINDOW_MAX; index++)
      if (window_used[index] && !window_edge[index] && window_start[index] <= slot && slot <= window_end[index])
        result = gate_or(result, window_open[index] ? GATE_OPEN : GATE_FREE);
    return result;
  endfunction

  function automatic string gate_name(input logic [1:0] value);
    case (value)
      GATE_OPEN: return "open";
      GATE_SHUT: return "shut";
      default:   return "free";
    endcase
  endfunction

  function automatic string gate_verb(input logic [1:0] value);
    if (value == GATE_OPEN)
      return "held";
    return "passed";
  endfunction

  task automatic gate_judge(input longint edge_index);
    logic       edge_open;
    logic       edge_free;
    logic       before_free;
    logic [1:0] expected;
    logic [1:0] by_phase;
    int         changed;
    int         slot_phase;
    int         index;

    // A reset restarts the slot counter
    while (phase_cuts.size() > 0 && phase_cuts[0] <= edge_index) begin
      void'(phase_cuts.pop_front());
      gate_phase = -1;
    end

    edge_open   = 1'b0;
    edge_free   = edge_index < gate_first_edge;
    before_free = edge_index - 1 < gate_first_edge;
    for (index = 0; index < WINDOW_MAX; index++) begin
      if (window_used[index] && window_edge[index]) begin
        if (window_start[index] <= edge_index && edge_index <= window_end[index]) begin
          if (window_open[index])
            edge_open = 1'b1;
          else
            edge_free = 1'b1;
        end
        if (window_start[index] <= edge_index - 1 && edge_index - 1 <= window_end[index])
          before_free = 1'b1;
      end
    end

    // A change between two edges outside the resets marks a slot boundary
    changed = -1;
    if (!edge_open && !edge_free && !before_free)
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (gate_seen[lane][edge_index % GATE_RING] != gate_seen[lane][(edge_index - 1) % GATE_RING])
          changed = lane;
    if (changed >= 0) begin
      slot_phase = int'((edge_index - 2) % 4);
      if (gate_phase < 0) begin
        gate_phase      = slot_phase;
        phase_learnt_at = edge_index;
      end else if (gate_phase != slot_phase && gate_errors < GATE_MESSAGES) begin
        gate_errors++;
        note_error($sformatf("lane %0d clock gate changed at clk edge %0d (%0.3f us), inside a rotation (boundary at %0d)",
                       changed, edge_index, gate_time[edge_index % GATE_RING] / 1000.0, phase_learnt_at));
      end
    end

    // Expected value, over every phase while the phase is unknown
    if (edge_open) begin
      expected = GATE_OPEN;
    end else if (gate_phase >= 0) begin
      expected = gate_rule(gate_phase, edge_index);
    end else begin
      expected = gate_rule(0, edge_index);
      for (int phase = 1; phase < 4; phase++) begin
        by_phase = gate_rule(phase, edge_index);
        if (by_phase != expected)
          expected = GATE_FREE;
      end
    end
    if (edge_free && expected != GATE_OPEN)
      expected = GATE_FREE;
    gate_expected[expected]++;

    if (expected == GATE_FREE)
      return;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (gate_seen[lane][edge_index % GATE_RING] == (expected == GATE_OPEN)) begin
        gate_failing[lane] = 1'b0;
      end else if (!gate_failing[lane]) begin
        gate_failing[lane] = 1'b1;
        gate_errors++;
        if (gate_errors <= GATE_MESSAGES)
          note_error($sformatf("lane %0d clock gate %s the edge at clk edge %0d (%0.3f us), the rule has it %s", lane,
                         gate_verb(expected), edge_index, gate_time[edge_index % GATE_RING] / 1000.0,
                         gate_name(expected)));
      end
    end
  endtask

  // Every gate must carry exactly one probe
  initial begin
    #1;
    if (gate_check) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (gate_probes[lane] != 1)
          fail($sformatf("%0d probes found on the clock gate of lane %0d", gate_probes[lane], lane));
      if (gate_probes[GATE_READOUT] != 1)
        fail($sformatf("%0d probes found on the clock gate of the readout", gate_probes[GATE_READOUT]));
    end
  end

  task automatic gate_finish();
    if (!gate_check) begin
      $display("INFO lane gates: not judged, the run has no +gate_check");
      return;
    end
    $display("INFO lane gates: %0d edges judged open, %0d shut, %0d free, %0d faults", gate_expected[GATE_OPEN],
             gate_expected[GATE_SHUT], gate_expected[GATE_FREE], gate_errors);
    if (gate_overflow)
      note_error("lane clock gates: a table of the check overflowed");
    if (gate_errors > GATE_MESSAGES)
      note_error($sformatf("lane clock gates: %0d faults in all", gate_errors));
    if (gate_expected[GATE_OPEN] == 0 || gate_expected[GATE_SHUT] == 0)
      note_error("lane clock gates: the run left no edge that the rule decides both ways");
  endtask

  // =========================================================================
  // Exact cycles run
  // =========================================================================

  // Held on an edge whose count from power-on leaves a given remainder by
  // four, so that the slot counter and the clk_rd divider stand in the same
  // phase every time
  task automatic clk_stop_aligned(input int residue);
    do
      @(posedge clk);
    while (clk_edges % 4 != residue);
    clk_hold = 1'b1;
    #(clk_high_ns + 0.5);
  endtask

  // The ring logic leaves rst_n at the second rising edge of ring_clk after
  // rst_n rises, so a ring_load already high at the first and second edges
  // starts the request at the third. clk runs only between the second and
  // the third edge, where a request started early would be executed.
  task automatic ring_release_edge(input logic window_after);
    logic [47:0] own;
    own = ring_read_word(ADDR_SCRATCH);
    rst_n = 1'b0;
    new_generation();
    #(RST_MIN_NS);
    clk_stop();
    ring_command[dut_position] = own;
    expect_nothing(dut_position);
    ring_shift();
    @(posedge ring_clk);
    #10;
    rst_n = 1'b1;
    clk_run_cycles(4);
    fork
      ring_load_pulse(load_cycles);
      begin
        repeat (2)
          @(posedge ring_clk);
        #5;
        clk_run_cycles(8);
        if (window_after) begin
          @(posedge ring_clk);
          #5;
          clk_run_cycles(8);
        end
      end
    join
    ring_command[dut_position] = ring_read_word(ADDR_ID);
    expect_nothing(dut_position);
    fork
      ring_shift();
      begin
        wait (!ring_load);
        #5;
        clk_start();
      end
    join
    if (window_after) begin
      if (ring_answer[dut_position] != ring_response(STATUS_NOT_EXECUTED, ADDR_SCRATCH, 32'h0))
        fail($sformatf("ring_load from the first edge after rst_n, clk run after the third edge: answer %012h",
                       ring_answer[dut_position]));
    end else if (ring_answer[dut_position] != own) begin
      fail($sformatf("ring_load from the first edge after rst_n, clk run before the third edge only: answer %012h",
                     ring_answer[dut_position]));
    end
    ring_load_pulse(load_cycles);
    ring_flush();
    if (ring_answer[dut_position] != (window_after ? ring_response(STATUS_DONE, ADDR_ID, ID_RESET)
                                                   : ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0)))
      fail($sformatf("command after the %s frame answered %012h", window_after ? "answered" : "unanswered",
                     ring_answer[dut_position]));
  endtask

  // After rst_n, a request that the clk side sees while ring_load is still
  // high, but whose ring_load falls before the command is captured, is not
  // executed and does not use up the refusal of the first command
  task automatic first_command_after_drop();
    logic [47:0] own;
    own = ring_read_word(ADDR_SCRATCH);
    pin_reset(RST_MIN_NS);
    cut_allowed = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    clk_stop();
    ring_command[dut_position] = own;
    expect_nothing(dut_position);
    ring_shift();
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(negedge ring_clk);
    clk_run_cycles(2);
    ring_command[dut_position] = ring_read_word(ADDR_ID);
    expect_nothing(dut_position);
    fork
      ring_shift();
      begin
        wait (!ring_load);
        #5;
        clk_run_cycles(20);
      end
    join
    clk_start();
    if (ring_answer[dut_position] != own)
      fail($sformatf("request dropped before its capture answered %012h", ring_answer[dut_position]));
    ring_load_pulse(load_cycles);
    ring_flush();
    if (ring_answer[dut_position] != ring_response(STATUS_NOT_EXECUTED, ADDR_ID, 32'h0))
      fail($sformatf("first command after a dropped request answered %012h", ring_answer[dut_position]));
    chip_check(ADDR_ID, ID_RESET, 32'hFFFF_FFFF);
    ring_flush();
  endtask

  // One frame from a held clock: five samples with the third marked go into
  // the FIFO, clk then runs a given number of cycles, and one register is
  // read in a held window. Every probe starts in the same phase, so the
  // frame runs in the same cycles each time.
  task automatic frame_probe(input int cycles, input logic [11:0] address, output logic [31:0] value);
    int first;
    int frames_before;
    first         = stream_sent;
    frames_before = frames_complete;
    for (int index = 0; index < 5; index++)
      stream[first + index] = {3'b000, index == 3, 8'(index + 1), 8'(index + 3)};
    clk_stop_aligned(0);
    play(first, 5, RATED_PERIOD);
    epoch = 1'b0;
    clk_run_cycles(cycles);
    ring_command[dut_position] = ring_read_word(address);
    expect_nothing(dut_position);
    ring_frame_held(8);
    clk_start();
    ring_flush();
    value = ring_answer[dut_position][31:0];
    wait_frames(frames_before + 1, 400.0);
    wait_bus_idle(120);
  endtask

  // FRAME_COUNT is up to date from the cycle after STATUS leaves READOUT
  task automatic frame_count_cycle();
    logic [31:0] value;
    logic [31:0] count_before;
    int          low;
    int          high;
    int          middle;
    chip_write(ADDR_INT_LEN, 32'd1);
    chip_write(ADDR_CTRL, 32'h1);
    wait_clear_done();
    play_constant(8'd0, 8'd0, 8, RATED_PERIOD);
    chip_read_done(ADDR_FRAME_COUNT, count_before);
    low  = 2000;
    high = 24000;
    frame_probe(low, ADDR_FRAME_COUNT, value);
    if (value != count_before)
      fail($sformatf("FRAME_COUNT %0d at %0d cycles into a frame, %0d before it", value, low, count_before));
    count_before++;
    frame_probe(high, ADDR_FRAME_COUNT, value);
    if (value != count_before + 1)
      fail($sformatf("FRAME_COUNT %0d at %0d cycles into a frame, %0d expected", value, high, count_before + 1));
    count_before++;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      frame_probe(middle, ADDR_FRAME_COUNT, value);
      if (value == count_before + 1)
        high = middle;
      else if (value == count_before)
        low = middle;
      else
        abort($sformatf("FRAME_COUNT %0d in frame %0d", value, count_before));
      count_before++;
    end
    frame_probe(high - 1, ADDR_STATUS, value);
    if (value[STATUS_STATE_LSB +: STATUS_STATE_WIDTH] != STATUS_STATE_WAIT_EPOCH
        && value[STATUS_STATE_LSB +: STATUS_STATE_WIDTH] != STATUS_STATE_READOUT)
      fail($sformatf("STATUS %08h in the cycle before FRAME_COUNT counts", value));
    frame_probe(high - 2, ADDR_STATUS, value);
    if (value[STATUS_STATE_LSB +: STATUS_STATE_WIDTH] != STATUS_STATE_READOUT)
      fail($sformatf("STATUS %08h two cycles before FRAME_COUNT counts, READOUT expected", value));
    $display("INFO FRAME_COUNT counts %0d cycles after the probe start", high);
  endtask

  // First frame header against the pop of the last counted sample
  localparam int DRAIN_START      = 2;
  localparam int DRAIN_CYCLES     = 16;
  localparam int READOUT_HEADER   = 10;
  localparam int HEADER_AFTER_POP = DRAIN_START + DRAIN_CYCLES + READOUT_HEADER;
  localparam int WORDS_AHEAD      = 4;

  // A dump from an idle bus is launched at the end of M + 8, or M + 9 where
  // clk_rd does not rise there, M being the channel's S0 cycle with the
  // sample at which its chip wraps
  localparam int DUMP_HEADER_AFTER = 8;

  logic   header_wanted;
  longint header_edge;
  longint rd_rise_edge;

  task automatic header_probe_setup();
    header_wanted = 1'b0;
    header_edge   = -1;
  endtask

  initial begin
    header_probe_setup();
    rd_rise_edge = -1;
  end

  // Words on the bus were launched at the rising edge of rd_clk before
  always @(posedge rd_clk) begin
    if (header_wanted && rd_valid && rd_first && rd_data[15:14] == KIND_HIST) begin
      header_edge   = rd_rise_edge;
      header_wanted = 1'b0;
    end
    rd_rise_edge = clk_edges;
  end

  // Five words go into the FIFO with clk held, the last of them marked, so
  // that an integration of one sample starts and ends at the fifth pop. The
  // first is the sample that the play before left in the capture register.
  task automatic header_probe(input int residue, output longint held_at, output longint header_at);
    int first;
    int frames_before;
    first         = stream_sent;
    frames_before = frames_complete;
    for (int index = 0; index < 5; index++)
      stream[first + index] = {3'b000, index == 3, 8'(index + 1), 8'(index + 3)};
    clk_stop_aligned(residue);
    held_at = clk_edges;
    play(first, 5, RATED_PERIOD);
    epoch         = 1'b0;
    header_edge   = -1;
    header_wanted = 1'b1;
    clk_start();
    wait_frames(frames_before + 1, 400.0);
    wait_bus_idle(120);
    header_at = header_edge;
  endtask

  // The bench cannot see the slot counter, so the probe starts clk in each
  // of the four phases. A word written while clk is held is seen in the
  // second cycle after the restart and popped in the first slot-3 cycle
  // from then on. One slot phase must explain all four header edges.
  function automatic longint last_pop(input longint held_at, input int phase);
    longint pop;
    pop = held_at + 2;
    while (pop % 4 != phase)
      pop++;
    return pop + 4 * WORDS_AHEAD;
  endfunction

  task automatic header_probes(output int launched);
    longint held_at  [4];
    longint header_at[4];
    longint due;
    logic   fits;
    launched = -1;
    for (int residue = 0; residue < 4; residue++)
      header_probe(residue, held_at[residue], header_at[residue]);

    // The edge that ends cycle c is edge c + 1
    for (int phase = 0; phase < 4; phase++) begin
      fits = 1'b1;
      for (int residue = 0; residue < 4; residue++) begin
        due = last_pop(held_at[residue], phase) + HEADER_AFTER_POP + 1;
        if ((due - rd_rise_edge) % 2 != 0)
          due++;
        if (header_at[residue] != due)
          fits = 1'b0;
      end
      if (fits && launched < 0)
        launched = int'(header_at[0] - last_pop(held_at[0], phase) - 1);
    end
    if (launched >= 0)
      $display("INFO first frame header launched %0d, %0d, %0d and %0d clk edges after clk restarts, at the end of cycle P + %0d",
               header_at[0] - held_at[0], header_at[1] - held_at[1], header_at[2] - held_at[2],
               header_at[3] - held_at[3], launched);
    else
      fail($sformatf("first frame header %0d, %0d, %0d and %0d edges after clk restarts, which no slot phase gives for a DRAIN of %0d cycles",
                     header_at[0] - held_at[0], header_at[1] - held_at[1], header_at[2] - held_at[2],
                     header_at[3] - held_at[3], DRAIN_CYCLES));
  endtask

  // An engine reset restarts the slot counter but not the clk_rd divider.
  // Written from a held clock, it ends in a cycle fixed by the phase of the
  // hold, so two resets one edge apart give the two phases of clk_rd against
  // slot 3, and the header is due at the end of P + 28 in one and P + 29 in
  // the other.
  task automatic engine_reset_held(input int residue);
    clk_stop_aligned(residue);
    ring_command[dut_position] = ring_write_word(ADDR_SOFT_RESET, 32'h1 << SOFT_RESET_ENGINE_LSB);
    expect_answer(dut_position, ring_response(STATUS_DONE, ADDR_SOFT_RESET, 32'h0), {48{1'b1}});
    ring_frame_held(8);
    new_generation();
    clk_start();
    wait_clear_done();
    play_constant(8'd0, 8'd0, 8, RATED_PERIOD);
    #(cycles_ns(120));
  endtask

  task automatic drain_header_cycles();
    int launched[2];
    chip_write(ADDR_INT_LEN, 32'd1);
    chip_write(ADDR_CTRL, 32'h1);
    for (int reset = 0; reset < 2; reset++) begin
      engine_reset_held(reset);
      header_probes(launched[reset]);
    end
    if (launched[0] >= 0 && launched[1] >= 0 && launched[0] + launched[1] != 2 * HEADER_AFTER_POP + 1)
      fail($sformatf("first frame header at the end of P + %0d and P + %0d in the two clk_rd phases, P + %0d and P + %0d expected",
                     launched[0], launched[1], HEADER_AFTER_POP, HEADER_AFTER_POP + 1));
  endtask

  task automatic run_exact_cycles();
    watchdog_us = 6000.0;
    power_on();
    wait_clear_done();
    ring_release_edge(1'b0);
    ring_release_edge(1'b1);
    first_command_after_drop();
    wait_clear_done();
    frame_count_cycle();
    drain_header_cycles();
    ring_flush();
    readout_cases();
  endtask

  // =========================================================================
  // Cases with adc_clk stopped
  // =========================================================================

  realtime adc_last_edge;

  initial
    adc_last_edge = 0;

  always @(posedge adc_clk)
    adc_last_edge = $realtime;

  // The script stops adc_clk in block 13 or 14 of the first frame, so that
  // lane 3 reads and clears the words of block 15 with no sample in flight.
  // Its engine reset must then run the clear pass with adc_clk stopped too.
  // Both timings come from the script, so they are checked here. The stop
  // must come over 120 cycles before the last block, and the clear pass with
  // its reset and slack ends within 601 cycles.
  localparam int STOP_MARGIN_CYCLES = 121;
  localparam int CLEAR_PASS_CYCLES  = 601;

  logic readout_stop_watched;

  initial
    readout_stop_watched = 1'b0;

  task automatic readout_stop_watch();
    realtime stopped_at;
    int      generation_before;
    wait (block_headers >= NUM_CH);
    stopped_at = adc_last_edge;
    if (stopped_at < block_time[NUM_CH - 3] || stopped_at > block_time[NUM_CH - 1] - cycles_ns(STOP_MARGIN_CYCLES))
      fail($sformatf("adc_clk last rose at %0.3f us, not in blocks %0d to %0d of the first frame (%0.3f to %0.3f us)",
                     stopped_at / 1000.0, NUM_CH - 3, NUM_CH - 2, block_time[NUM_CH - 3] / 1000.0,
                     (block_time[NUM_CH - 1] - cycles_ns(STOP_MARGIN_CYCLES)) / 1000.0));
    wait (frames_complete + frames_cut >= 1);
    if (adc_last_edge != stopped_at)
      fail("adc_clk ran again before the last block of the first frame had ended");
    $display("INFO adc_clk stopped %0.3f us before the last block of the first frame",
             (block_time[NUM_CH - 1] - stopped_at) / 1000.0);

    generation_before = generation;
    wait (generation != generation_before);
    stopped_at = adc_last_edge;
    #(cycles_ns(CLEAR_PASS_CYCLES));
    if (adc_last_edge != stopped_at)
      fail("adc_clk ran during the clear pass of the engine reset");
    else
      $display("INFO adc_clk stopped from %0.3f us before the engine reset through its clear pass",
               (generation_time - stopped_at) / 1000.0);
    readout_stop_watched = 1'b1;
  endtask

  // The watch must be over when the script ends, or it would judge the
  // next case of the run
  task automatic run_readout_stop();
    readout_stop_watched = 1'b0;
    fork
      readout_stop_watch();
    join_none
    run_script();
    if (!readout_stop_watched)
      fail("the script ended before the adc_clk stops of the case were judged");
  endtask

  // =========================================================================
  // Saturation run
  // =========================================================================

  // Two channels sit on an isolated chip with the code standing still, so
  // every sample of -128 adds the same 1536 to one bin word. Channel 9 adds
  // +1536 to its I sum (ISO bin 12, word 92) and channel 14 adds -1536 to
  // its Q sum (ISO bin 20, word 100).
  localparam int          SATURATION_CHANNELS      = 2;
  localparam int          SATURATION_CHANNEL[2]    = '{9, 14};
  localparam logic [31:0] SATURATION_CARR_PHASE[2] = '{32'h2000_0000, 32'hE000_0000};
  localparam logic [31:0] SATURATION_CODE_PHASE[2] = '{32'h4000_0000, 32'hC000_0000};
  localparam logic [31:0] SATURATION_CODE_STATE[2] = '{{2'b00, 10'd100, 10'h001, 10'h2AA},
                                                       {2'b00, 10'd300, 10'h001, 10'h155}};
  localparam int          SATURATION_WORD[2]       = '{92, 100};
  localparam logic [63:0] SATURATION_LIMIT[2]      = '{{32'h7FFF_FFFF, 32'h0}, {32'h0, 32'h8000_0000}};
  localparam logic [63:0] SATURATION_UPDATE[2]     = '{{32'sd1536, 32'sd0}, {32'sd0, -32'sd1536}};
  localparam logic [7:0]  SATURATION_SAMPLE        = 8'h80;
  localparam int          SATURATION_LENGTH        = 1_400_000;
  localparam int          SATURATION_SHORT_LENGTH  = 64;
  localparam int          SATURATION_FRAMES        = 2;

  // Time-outs of the long integration and of the run, in samples at full rate
  localparam int          SATURATION_FRAME_SAMPLES = 1_500_000;
  localparam int          SATURATION_RUN_SAMPLES   = 1_560_000;

  logic        saturation_stream_on;
  logic        saturation_watch;
  int          saturation_position;
  int          saturation_block;
  logic [15:0] saturation_header;
  logic [63:0] saturation_word;
  int          saturation_blocks[SATURATION_CHANNELS];
  logic [15:0] saturation_seen_header[SATURATION_FRAMES][SATURATION_CHANNELS];
  logic [63:0] saturation_seen_word  [SATURATION_FRAMES][SATURATION_CHANNELS];

  initial begin
    saturation_stream_on = 1'b0;
    saturation_watch     = 1'b0;
    saturation_position  = 0;
    saturation_block     = -1;
    saturation_header    = '0;
    saturation_word      = '0;
    for (int index = 0; index < SATURATION_CHANNELS; index++) begin
      saturation_blocks[index] = 0;
      for (int frame = 0; frame < SATURATION_FRAMES; frame++) begin
        saturation_seen_header[frame][index] = '0;
        saturation_seen_word[frame][index]   = '0;
      end
    end
  end

  function automatic int saturation_index(input logic [15:0] header);
    for (int index = 0; index < SATURATION_CHANNELS; index++)
      if (header[15:14] == KIND_HIST && int'(header[12:8]) == SATURATION_CHANNEL[index])
        return index;
    return -1;
  endfunction

  // Header and watched word of the two channels' blocks, taken from the bus
  // apart from the model comparison
  always @(posedge rd_clk) begin
    if (saturation_watch && rd_valid) begin
      if (rd_first) begin
        saturation_header   = rd_data;
        saturation_word     = '0;
        saturation_position = 1;
      end else if (saturation_position > 0) begin
        saturation_block = saturation_index(saturation_header);
        if (saturation_block >= 0 && (saturation_position - 1) / 4 == SATURATION_WORD[saturation_block])
          saturation_word = {saturation_word[47:0], rd_data};
        saturation_position++;
        if (saturation_position == BLOCK_LENGTH && saturation_block >= 0) begin
          if (saturation_blocks[saturation_block] < SATURATION_FRAMES) begin
            saturation_seen_header[saturation_blocks[saturation_block]][saturation_block] = saturation_header;
            saturation_seen_word[saturation_blocks[saturation_block]][saturation_block]   = saturation_word;
          end
          saturation_blocks[saturation_block]++;
        end
        if (saturation_position == BLOCK_LENGTH)
          saturation_position = 0;
      end
    end else if (!rd_valid) begin
      saturation_position = 0;
    end
  end

  // Expected frames and dumps come from the model, written at build time
  task automatic saturation_load_model();
    string path;
    int    file;
    path = {case_set, "/saturation/frames.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      abort({"no expected frames at ", path});
    $fclose(file);
    $readmemh(path, expected_frame);
    path = {case_set, "/saturation/dumps.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      abort({"no expected dumps at ", path});
    $fclose(file);
    $readmemh(path, expected_dump);
    frames_expected = 0;
    while (frames_expected < FRAME_MAX && expected_frame[frames_expected * FRAME_STRIDE + HEADER_SLOT] != '0)
      frames_expected++;
    dumps_expected = 0;
    while (dumps_expected < DUMP_MAX && expected_dump[dumps_expected] != '0)
      dumps_expected++;
    if (frames_expected != SATURATION_FRAMES || dumps_expected != 0)
      abort($sformatf("the model file holds %0d frames and %0d dumps, the run needs %0d and none",
                      frames_expected, dumps_expected, SATURATION_FRAMES));
    compare_frames = 1'b1;
  endtask

  task automatic saturation_stream_start();
    saturation_stream_on = 1'b1;
    fork
      while (saturation_stream_on)
        play_constant(SATURATION_SAMPLE, SATURATION_SAMPLE, 1, 0);
    join_none
  endtask

  task automatic saturation_program();
    logic [15:0] mask;
    mask = '0;
    for (int index = 0; index < SATURATION_CHANNELS; index++) begin
      chip_write(channel_address(SATURATION_CHANNEL[index], CH_CARR_STEP), 32'h0);
      chip_write(channel_address(SATURATION_CHANNEL[index], CH_CARR_PHASE), SATURATION_CARR_PHASE[index]);
      chip_write(channel_address(SATURATION_CHANNEL[index], CH_CODE_STEP), 32'h0);
      chip_write(channel_address(SATURATION_CHANNEL[index], CH_CODE_PHASE), SATURATION_CODE_PHASE[index]);
      chip_write(channel_address(SATURATION_CHANNEL[index], CH_CODE_STATE), SATURATION_CODE_STATE[index]);
      mask[SATURATION_CHANNEL[index]] = 1'b1;
    end
    chip_write(ADDR_LOAD_NOW, 32'(mask));
  endtask

  // With both steps 0 the running state stays at the loaded shadows
  task automatic saturation_check_loaded();
    for (int index = 0; index < SATURATION_CHANNELS; index++) begin
      chip_check(channel_address(SATURATION_CHANNEL[index], CH_CARR_PHASE_NOW), SATURATION_CARR_PHASE[index],
                 32'hFFFF_FFFF);
      chip_check(channel_address(SATURATION_CHANNEL[index], CH_CODE_PHASE_NOW), SATURATION_CODE_PHASE[index],
                 32'hFFFF_FFFF);
      chip_check(channel_address(SATURATION_CHANNEL[index], CH_CODE_STATE_NOW), SATURATION_CODE_STATE[index],
                 32'hFFFF_FFFF);
    end
  endtask

  // Figures that follow from the specification alone: the word held at its
  // limit and the flag set in the frame after the long integration, then
  // the short integration's sum and the flag clear in the next frame
  task automatic saturation_judge();
    logic [15:0] header;
    logic [63:0] word;
    for (int index = 0; index < SATURATION_CHANNELS; index++) begin
      if (saturation_blocks[index] != SATURATION_FRAMES) begin
        fail($sformatf("saturation: %0d blocks of channel %0d seen, %0d expected", saturation_blocks[index],
                       SATURATION_CHANNEL[index], SATURATION_FRAMES));
        continue;
      end
      for (int frame = 0; frame < SATURATION_FRAMES; frame++) begin
        header = {KIND_HIST, frame == 0, 5'(SATURATION_CHANNEL[index]), 8'(frame)};
        word   = frame == 0 ? SATURATION_LIMIT[index]
                            : {32'(SATURATION_SHORT_LENGTH * $signed(SATURATION_UPDATE[index][63:32])),
                               32'(SATURATION_SHORT_LENGTH * $signed(SATURATION_UPDATE[index][31:0]))};
        if (saturation_seen_header[frame][index] != header)
          fail($sformatf("saturation: frame %0d channel %0d header %04h, expected %04h (flag %0d)", frame,
                         SATURATION_CHANNEL[index], saturation_seen_header[frame][index], header, header[13]));
        if (saturation_seen_word[frame][index] != word)
          fail($sformatf("saturation: frame %0d channel %0d word %0d I %08h Q %08h, expected I %08h Q %08h",
                         frame, SATURATION_CHANNEL[index], SATURATION_WORD[index],
                         saturation_seen_word[frame][index][63:32], saturation_seen_word[frame][index][31:0],
                         word[63:32], word[31:0]));
      end
    end
  endtask

  task automatic run_saturation();
    realtime     integration_start;
    longint      edges_before;
    logic [31:0] samples_before;
    logic [31:0] samples_after;
    logic [31:0] drops;
    watchdog_us = SATURATION_RUN_SAMPLES * (slot_ps / 1.0e6);
    saturation_load_model();
    power_on();
    saturation_watch = 1'b1;
    wait_clear_done();

    // Channels loaded and the long integration armed
    saturation_program();
    chip_write(ADDR_INT_LEN, 32'(SATURATION_LENGTH));
    chip_write(ADDR_CTRL, 32'(1) << CTRL_RUN_LSB);
    chip_read_done(ADDR_SAMPLE_COUNT, samples_before);
    edges_before = edges_sent;
    saturation_stream_start();
    saturation_check_loaded();

    // The next length is written once the long integration has taken its own
    epoch_pulse();
    integration_start = $realtime;
    chip_check(ADDR_STATUS, (32'(STATUS_STATE_INTEGRATE) << STATUS_STATE_LSB) | (32'(1) << STATUS_INTEGRATING_LSB),
               (32'h7 << STATUS_STATE_LSB) | (32'(1) << STATUS_INTEGRATING_LSB));
    chip_write(ADDR_INT_LEN, 32'(SATURATION_SHORT_LENGTH));
    wait_frames(1, SATURATION_FRAME_SAMPLES * (slot_ps / 1.0e6));
    $display("INFO saturation: first frame %0.0f us after the epoch", ($realtime - integration_start) / 1000.0);
    chip_check(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF);

    // Short integration, whose frame must carry the flags cleared
    epoch_pulse();
    wait_frames(2, 1000.0);
    chip_check(ADDR_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF);
    saturation_stream_on = 1'b0;
    ring_flush();
    wait_bus_idle(240);
    check_dumps();

    // Counts past 65,536, where the high halves take their carries. The
    // last samples before adc_clk stops wait in the capture register and
    // the write side of the FIFO, so up to four are not yet counted.
    chip_read_done(ADDR_SAMPLE_COUNT, samples_after);
    chip_read_done(ADDR_DROP_COUNT, drops);
    if (samples_after - samples_before > 32'(edges_sent - edges_before)
        || samples_after - samples_before + 4 < 32'(edges_sent - edges_before))
      fail($sformatf("SAMPLE_COUNT rose by %0d over %0d samples", samples_after - samples_before,
                     edges_sent - edges_before));
    if (drops != 0)
      fail($sformatf("DROP_COUNT %0d at %0.3f Msps", drops, full_rate_msps));
    $display("INFO saturation: SAMPLE_COUNT rose by %0d", samples_after - samples_before);
    if (frames_complete != frames_expected || frames_cut != 0)
      fail($sformatf("%0d frames seen (%0d cut), model has %0d", frames_complete, frames_cut, frames_expected));
    saturation_judge();
    $display("INFO saturation: %0.0f clk cycles, %0.1f us simulated", $realtime / clk_period_ns,
             $realtime / 1000.0);
    finish_run();
  endtask

  // =========================================================================
  // Readout cases: dump sequence collision and packet start from an idle bus
  // =========================================================================

  // Line of trials.hex: [63:48] trial, [47:40] role (bit 4 busy bus),
  // [39:24] header from the model, [23:0] stream entry of the dumping sample
  localparam int TRIAL_ROWS  = 1024;
  localparam int ROLE_EVEN   = 1;
  localparam int ROLE_ODD    = 2;

  logic [63:0] trial_row [TRIAL_ROWS];
  int          trial_queue [NUM_CH][$];
  longint      entry_edge [int];
  logic        collision_on;
  longint      dump_rise_edge;
  logic        idle_dump_wanted;
  longint      idle_dump_edge;

  initial begin
    collision_on     = 1'b0;
    dump_rise_edge   = -1;
    idle_dump_wanted = 1'b0;
    idle_dump_edge   = -1;
    for (int row = 0; row < TRIAL_ROWS; row++)
      trial_row[row] = '1;
  end

  // clk edge at which each stream entry is captured
  always @(posedge adc_clk) begin
    longint edge_now;
    if (collision_on) begin
      edge_now = clk_edges;
      #1;
      entry_edge[stream_sent - 1] = edge_now;
    end
  end

  // Dump headers on the bus were launched at the rising edge of rd_clk before
  always @(posedge rd_clk) begin
    if (monitor_on && rd_valid && rd_first && rd_data[15:14] == KIND_DUMP) begin
      if (collision_on)
        collision_header(rd_data, dump_rise_edge);
      if (idle_dump_wanted) begin
        idle_dump_edge   = dump_rise_edge;
        idle_dump_wanted = 1'b0;
      end
    end
    dump_rise_edge = clk_edges;
  end

  // Every dump header against the model's, in the order of each channel's
  // dumps. Once the odd channel of a trial has sent its dump, the capture
  // edge of the sample on which it dumped is printed beside the launch edge
  // of the even channel's header.
  longint even_launch [int];
  logic [15:0] even_header [int];

  task automatic collision_header(input logic [15:0] header, input longint launched);
    int          channel;
    int          trial;
    int          entry;
    logic [63:0] item;
    longint      odd_edge;
    channel = header[12:8];
    if (channel >= NUM_CH)
      return;
    if (trial_queue[channel].size() == 0) begin
      fail($sformatf("dump header %04h of channel %0d beyond the dumps of the model", header, channel));
      return;
    end
    item  = trial_row[trial_queue[channel].pop_front()];
    trial = int'(item[63:48]);
    entry = int'(item[23:0]);
    if (header != item[39:24])
      fail($sformatf("trial %0d: dump header %04h of channel %0d, model %04h", trial, header, channel, item[39:24]));
    if (item[43:40] == ROLE_EVEN) begin
      even_launch[trial] = launched;
      even_header[trial] = header;
    end
    if (item[43:40] != ROLE_ODD || !even_launch.exists(trial))
      return;
    odd_edge = entry_edge.exists(entry) ? entry_edge[entry] : -1;
    $display("INFO trial %0d %s: channel %0d dumps on the sample captured at clk edge %0d, channel %0d header %04h launched at edge %0d (%0d later)",
             trial, item[44] ? "busy" : "idle", channel, odd_edge, even_header[trial][12:8], even_header[trial],
             even_launch[trial], even_launch[trial] - odd_edge);
  endtask

  // The case runs from a pin reset, as the model does, through the script
  // operations that it uses, and leaves the run going when its dumps are
  // checked
  task automatic dump_collision_cases();
    logic [95:0] line;
    logic [7:0]  op;
    int          rows;
    int          frames_before;
    realtime     start;
    for (int index = 0; index < SCRIPT_MAX; index++)
      script[index] = '0;
    $readmemh({case_set, "/dump_collision/trials.hex"}, trial_row);
    $readmemh({case_set, "/dump_collision/script.hex"}, script);
    $readmemh({case_set, "/dump_collision/stream.hex"}, stream);
    $readmemh({case_set, "/dump_collision/dumps.hex"}, expected_dump);
    rows = 0;
    while (rows < TRIAL_ROWS && trial_row[rows][63:48] != 16'hFFFF) begin
      trial_queue[trial_row[rows][36:32]].push_back(rows);
      rows++;
    end
    if (rows == 0 || script[0][95:88] != S_WATCHDOG)
      abort({"no dump collision case in ", case_set, "/dump_collision"});

    // The model counts generations from this reset on
    new_generation();
    generation     = 0;
    dumps_enabled  = 1'b0;
    for (int channel = 0; channel < NUM_CH; channel++) begin
      last_sequence[channel]   = -1;
      last_generation[channel] = -1;
      gap_allowed[channel]     = 1'b1;
    end
    dumps_logged   = 0;
    dumps_expected = 0;
    stream_sent    = 0;
    frames_before  = frames_complete + frames_cut;
    collision_on   = 1'b1;
    power_on();

    for (int pc = 0; pc < SCRIPT_MAX; pc++) begin
      line = script[pc];
      op   = line[95:88];
      case (op)
        S_WATCHDOG:    watchdog_us = $realtime / 1000.0 + real'(line[63:32]);
        S_FRAMES:      dumps_expected = int'(line[63:32]);
        S_RING:        script_ring(line[87:64], line[63:32], line[31:0], -1);
        S_POLL:        script_poll(line[75:64], line[63:32], line[31:0]);
        S_PLAY:        play(int'(line[63:32]), int'(line[87:64]), int'(line[31:0]));
        S_WAIT_NS:     #(real'(line[63:32]));
        S_WAIT_SLOTS:  #(slot_parts_ps(int'(line[63:32])) / 1000.0);
        S_CLK_STOP_AT: clk_stop_aligned(int'(line[87:64]));
        S_RING_HELD:   script_ring_held(line[87:64], line[63:32], line[31:0]);
        S_CLK_START:   clk_start();
        S_DUMP_SEEN: begin
          start = $realtime;
          while (!dump_seen(line[71:64], int'(line[63:32]), line[79:72])) begin
            #1000;
            if ($realtime - start > 300000.0)
              abort($sformatf("dump of channel %0d sequence %0d never arrived", line[71:64], line[63:32]));
          end
        end
        S_END: begin
          ring_flush();
          wait_bus_idle(2400);
          check_dumps();
          if (frames_complete + frames_cut != frames_before)
            fail("histogram frame in the dump collision case");
          break;
        end
        default: abort($sformatf("dump collision script line %0d: operation %02h", pc, op));
      endcase
    end
    collision_on = 1'b0;
    $display("INFO dump collision: %0d trials, %0d dumps checked", trial_row[rows - 1][63:48] + 1, dumps_logged);
  endtask

  // A frame header and a dump from a bus idle for a long time. The frame
  // header is due at the end of P + 28 or P + 29 as in the exact cycles run.
  // The dump header's cycle is not given, so it must not depend on the idle
  // time and must come within one block.
  localparam int  IDLE_LONG_CYCLES = 2400;
  localparam int  IDLE_CHANNEL     = 6;
  localparam int  BLOCK_CYCLES     = 960;

  task automatic idle_frame_probes(output int launched, output int phase);
    longint held_at  [4];
    longint header_at[4];
    longint due;
    logic   fits;
    launched = -1;
    phase    = -1;
    for (int residue = 0; residue < 4; residue++) begin
      #(cycles_ns(IDLE_LONG_CYCLES));
      header_probe(residue, held_at[residue], header_at[residue]);
    end
    for (int candidate = 0; candidate < 4; candidate++) begin
      fits = 1'b1;
      for (int residue = 0; residue < 4; residue++) begin
        due = last_pop(held_at[residue], candidate) + HEADER_AFTER_POP + 1;
        if ((due - rd_rise_edge) % 2 != 0)
          due++;
        if (header_at[residue] != due)
          fits = 1'b0;
      end
      if (fits && launched < 0) begin
        launched = int'(header_at[0] - last_pop(held_at[0], candidate) - 1);
        phase    = candidate;
      end
    end
    if (launched >= 0)
      $display("INFO frame header after %0.0f us idle launched %0d, %0d, %0d and %0d clk edges after clk restarts, at the end of cycle P + %0d",
               cycles_ns(IDLE_LONG_CYCLES) / 1000.0, header_at[0] - held_at[0], header_at[1] - held_at[1],
               header_at[2] - held_at[2], header_at[3] - held_at[3], launched);
    else
      fail($sformatf("frame header after %0.0f us idle %0d, %0d, %0d and %0d edges after clk restarts, which no slot phase gives at P + %0d or P + %0d",
                     cycles_ns(IDLE_LONG_CYCLES) / 1000.0, header_at[0] - held_at[0], header_at[1] - held_at[1],
                     header_at[2] - held_at[2], header_at[3] - held_at[3], HEADER_AFTER_POP, HEADER_AFTER_POP + 1));
  endtask

  // The channel loads at the sample left in the capture register, which is
  // popped first, and wraps at the second pop
  task automatic idle_dump_probe(input int residue, input real idle_ns, output longint held_at,
                                 output longint header_at);
    int      first;
    realtime start;
    chip_write(ADDR_LOAD_NOW, 32'h1 << IDLE_CHANNEL);
    #(idle_ns);
    first = stream_sent;
    for (int index = 0; index < 3; index++)
      stream[first + index] = {4'h0, 8'(index + 2), 8'(index + 7)};
    clk_stop_aligned(residue);
    held_at = clk_edges;
    play(first, 3, RATED_PERIOD);
    idle_dump_edge   = -1;
    idle_dump_wanted = 1'b1;
    clk_start();
    start = $realtime;
    while (idle_dump_edge < 0 && $realtime - start < cycles_ns(2 * BLOCK_CYCLES))
      #100;
    header_at = idle_dump_edge;
    idle_dump_wanted = 1'b0;
    wait_bus_idle(120);
  endtask

  task automatic idle_dump_probes(input int phase);
    longint held_at;
    longint header_at;
    int     cycles[2][4];
    int     lowest;
    int     highest;
    for (int idle = 0; idle < 2; idle++) begin
      for (int residue = 0; residue < 4; residue++) begin
        idle_dump_probe(residue, idle == 0 ? 0.0 : cycles_ns(IDLE_LONG_CYCLES), held_at, header_at);
        if (header_at < 0) begin
          fail($sformatf("dump of channel %0d from an idle bus not sent within %0.0f us", IDLE_CHANNEL,
                         cycles_ns(2 * BLOCK_CYCLES) / 1000.0));
          cycles[idle][residue] = -1;
          continue;
        end

        // Launched at the end of cycle M + latency, M = second pop + 2 + slot
        cycles[idle][residue] = int'(header_at - 1 - (last_pop(held_at, phase) - 4 * WORDS_AHEAD + 4 + 2
                                                      + IDLE_CHANNEL % 4));
      end
    end
    $display("INFO dump header from an idle bus at the end of M + %0d, %0d, %0d, %0d, and after %0.0f us more idle M + %0d, %0d, %0d, %0d",
             cycles[0][0], cycles[0][1], cycles[0][2], cycles[0][3], cycles_ns(IDLE_LONG_CYCLES) / 1000.0, cycles[1][0],
             cycles[1][1], cycles[1][2], cycles[1][3]);
    lowest  = cycles[0][0];
    highest = cycles[0][0];
    for (int residue = 0; residue < 4; residue++) begin
      if (cycles[1][residue] != cycles[0][residue])
        fail($sformatf("dump header at M + %0d after %0.0f us idle, M + %0d after a short idle", cycles[1][residue],
                       cycles_ns(IDLE_LONG_CYCLES) / 1000.0, cycles[0][residue]));
      if (cycles[0][residue] < lowest)
        lowest = cycles[0][residue];
      if (cycles[0][residue] > highest)
        highest = cycles[0][residue];
    end
    if (lowest < 0 || highest - lowest > 1)
      fail($sformatf("dump header from M + %0d to M + %0d over the slot phases, one clk_rd cycle apart at most",
                     lowest, highest));
    if (highest > BLOCK_CYCLES)
      fail($sformatf("dump header %0d cycles after the dump, more than one block", highest));
    for (int idle = 0; idle < 2; idle++)
      for (int residue = 0; residue < 4; residue++)
        if (cycles[idle][residue] != DUMP_HEADER_AFTER && cycles[idle][residue] != DUMP_HEADER_AFTER + 1)
          fail($sformatf("dump header from an idle bus at the end of M + %0d, M + %0d or M + %0d expected",
                         cycles[idle][residue], DUMP_HEADER_AFTER, DUMP_HEADER_AFTER + 1));
  endtask

  task automatic idle_start_cases();
    int launched[2];
    int phase[2];
    watchdog_us = $realtime / 1000.0 + 3000.0;
    wait_clear_done();
    chip_write(ADDR_INT_LEN, 32'd1);
    chip_write(ADDR_CTRL, 32'h3);
    chip_write(channel_address(IDLE_CHANNEL, CH_CODE_STEP), 32'h1000_0000);
    chip_write(channel_address(IDLE_CHANNEL, CH_CODE_STATE), {2'b00, 10'd1022, 10'h155, 10'h2AA});
    chip_write(channel_address(IDLE_CHANNEL, CH_CODE_PHASE), 32'hF800_0000);
    for (int reset = 0; reset < 2; reset++) begin
      engine_reset_held(reset);
      idle_frame_probes(launched[reset], phase[reset]);
      if (phase[reset] >= 0)
        idle_dump_probes(phase[reset]);
    end
    if (launched[0] >= 0 && launched[1] >= 0 && launched[0] + launched[1] != 2 * HEADER_AFTER_POP + 1)
      fail($sformatf("frame header after a long idle at the end of P + %0d and P + %0d in the two clk_rd phases",
                     launched[0], launched[1]));
    chip_write(ADDR_CTRL, 32'h0);
    ring_flush();
  endtask

  // Both cases after the exact cycles run, which shares the twelve runs of
  // the bench with them, or each alone
  task automatic readout_cases();
    idle_start_cases();
    dump_collision_cases();
  endtask

  task automatic run_idle_start();
    power_on();
    idle_start_cases();
    finish_run();
  endtask

  task automatic run_dump_collision();
    dump_collision_cases();
    finish_run();
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  task automatic run_case();
    case (test_name)
      "workload", "bins", "overflow", "loads", "databits", "epoch_readout", "epochs":
        run_script();
      "resets":
        run_resets();
      "ring_chain":
        run_ring_chain();
      "reset_min":
        run_reset_min();
      "registers":
        run_registers();
      "exact_cycles":
        run_exact_cycles();
      "now_pending":  run_script();
      "readout_stop": run_readout_stop();
      "sample_gaps":  run_script();
      "saturation": run_saturation();
      "dump_collision": run_dump_collision();
      "idle_start": run_idle_start();
      default:
        abort($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Further cases of a run
  // -------------------------------------------------------------------------

  // +then=NAME[,NAME] plays more cases after the run's own in the same
  // simulation, each from a pin reset, and the run ends with one verdict
  string further_cases[$];

  task automatic read_further_cases();
    string list;
    int    start;
    list = "";
    void'($value$plusargs("then=%s", list));
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start)
          further_cases.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  // The bench returns to its state at power-on. The case tables are
  // cleared as well, because $readmemh leaves every word that a shorter
  // file does not name, and a stale mark, frame word or script line would
  // act in the next case. The watchdog restarts with the allowance of a
  // new run until the case's script sets its own.
  task automatic next_case(input string name);
    wait_player();
    if (constant_stream_on)
      constant_stream_stop();
    clk_start();

    // Inputs idle
    epoch        = 1'b0;
    adc_i        = '0;
    adc_q        = '0;
    ring_load    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    ring_skew_ns = 0.0;

    // Bench state
    chain_setup();
    ring_host_setup();
    stream_setup();
    constant_stream_setup();
    monitor_setup();
    script_setup();
    neighbour_setup();
    header_probe_setup();
    dumps_expected    = 0;
    cancel_first_load = -1;
    cancel_outcome.delete();
    arm_outcome.delete();
    shadow_outcome.delete();
    neighbour_restart = 1'b1;
    #10;
    neighbour_restart = 1'b0;

    test_name        = name;
    watchdog_base_us = $realtime / 1000.0;
    watchdog_us      = 3000.0;
    $display("INFO case %s from %0.3f us", name, $realtime / 1000.0);
  endtask

  // A run with errors ends after its failing case
  initial begin
    #2;
    select_case_set();
    if (!finished) begin
      read_further_cases();
      run_case();
      for (int index = 0; index < further_cases.size() && error_count == 0; index++) begin
        print_summary();
        next_case(further_cases[index]);
        run_case();
      end
      finish_run();
    end
  end

endmodule
