// ---------------------------------------------------------------------------
// readout.sv : frame read and clear, dump arbitration, packets
// ---------------------------------------------------------------------------
module readout
  import sqm_cfg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               phase_rst_n,
  input  logic                               scan_en,

  // Frame control
  input  logic                               frame_start,
  output logic                               frame_done,
  input  logic [7:0]                         frame_seq,
  input  logic                               dump_en,

  // Histogram memory requests
  output logic                               ext_rd_en,
  output logic [LANE_W-1:0]                  ext_rd_lane,
  output logic [HIST_ADDR_W-1:0]             ext_rd_addr,
  output logic                               ext_wr_en,
  output logic [LANE_W-1:0]                  ext_wr_lane,
  output logic [HIST_ADDR_W-1:0]             ext_wr_addr,

  // Lanes
  input  logic [NUM_LANES-1:0][31:0]         gather_i,
  input  logic [NUM_LANES-1:0][31:0]         gather_q,
  input  logic [NUM_LANES-1:0]               gather_valid,
  input  logic [NUM_LANES-1:0][31:0]         dump_i,
  input  logic [NUM_LANES-1:0][31:0]         dump_q,
  input  logic [NUM_CH-1:0]                  dump_pulse,
  input  logic [NUM_CH-1:0]                  sat_pulse,
  output logic [1:0]                         dump_sel,
  output logic [NUM_CH-1:0]                  dump_pending,

  // Packet buffer toward the transmitter
  input  logic [TX_PTR_W-1:0]                tx_read_ptr,
  output logic [TX_PTR_W-1:0]                tx_write_ptr,
  output logic [TX_ENTRY_W-1:0]              tx_entry
);

  localparam int WORD_COUNT_W = 7;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_DUMP,
    STEP_BLOCK_READ,
    STEP_BLOCK_END
  } step_t;

  step_t                      step;

  // Packet buffer, low and high halves of each entry
  logic [15:0]                entry_low [TX_DEPTH];
  logic [TX_ENTRY_W-17:0]     entry_high [TX_DEPTH];
  logic                       rd_phase;
  logic [TX_PTR_W-1:0]        write_count;
  logic [TX_PTR_W-1:0]        write_next;
  logic [TX_PTR_W-1:0]        used;
  logic [TX_PTR_W-1:0]        in_flight;
  logic [TX_PTR_W-1:0]        reserved;
  logic                       entry_write;
  logic [TX_ENTRY_W-1:0]      entry_data;

  // Header word of the current step
  logic                       header_write;
  logic [15:0]                header_word;

  // Frame sequencer
  logic                       frame_active;
  logic [CH_W-1:0]            block_ch;
  logic [WORD_COUNT_W-1:0]    word_count;
  logic [WORD_COUNT_W-1:0]    gather_count;
  logic [HIST_ADDR_W-1:0]     read_addr;
  logic                       read_issue;
  logic [HIST_ADDR_W-1:0]     slot_base;

  // Dumps
  logic [NUM_CH-1:0]          overwrite;
  logic [NUM_CH-1:0]          sticky;
  logic [NUM_CH-1:0][7:0]     dump_seq;
  logic [CH_W-1:0]            lowest_pending;
  logic [CH_W-1:0]            dump_ch;
  logic                       dump_wait;
  logic                       dump_capture;
  logic [7:0]                 capture_seq;
  logic                       capture_flag;
  logic [63:0]                dump_word;

  // Gather
  logic [NUM_LANES-1:0]       lane_valid;
  logic [NUM_LANES-1:0][63:0] lane_word;
  logic [63:0]                gather_next;
  logic [63:0]                gather_word;
  logic                       gather_word_valid;
  logic                       gather_word_last;
  logic                       gather_take;

  // Gated banks
  logic                       header_window;
  logic                       clk_entry_low;
  logic                       clk_gather;
  logic                       clk_ext_addr;

  // -------------------------------------------------------------------------
  // Buffer space
  // -------------------------------------------------------------------------

  // in_flight counts words that are read or captured but not yet written
  assign used     = write_count - tx_read_ptr;
  assign reserved = used + in_flight;

  // -------------------------------------------------------------------------
  // Dump selection
  // -------------------------------------------------------------------------
  always_comb begin
    lowest_pending = '0;
    for (int ch = NUM_CH-1; ch >= 0; ch--) begin
      if (dump_pending[ch]) begin
        lowest_pending = CH_W'(ch);
      end
    end
  end

  // The lane updates its dump register in the cycle of its dump pulse. A
  // pulse in the capture cycle is therefore already in the captured word, and
  // its sequence number and overwrite flag are taken with it.
  assign capture_seq  = dump_seq[dump_ch] + 8'(dump_pulse[dump_ch]);
  assign capture_flag = overwrite[dump_ch] || dump_pulse[dump_ch];
  assign dump_capture = (step == STEP_DUMP) && !dump_wait;

  always_comb begin
    dump_word = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (dump_ch[CH_W-1:2] == (CH_W-2)'(lane)) begin
        dump_word = {dump_i[lane], dump_q[lane]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  always_comb begin
    unique case (block_ch[1:0])
      2'd0:    slot_base = HIST_ADDR_W'(0*WORDS_PER_CH);
      2'd1:    slot_base = HIST_ADDR_W'(1*WORDS_PER_CH);
      2'd2:    slot_base = HIST_ADDR_W'(2*WORDS_PER_CH);
      default: slot_base = HIST_ADDR_W'(3*WORDS_PER_CH);
    endcase
  end

  assign read_issue = (step == STEP_BLOCK_READ) && (reserved < TX_PTR_W'(TX_DEPTH));

  always_comb begin
    header_write = 1'b0;
    header_word  = '0;
    if (dump_capture) begin
      header_write = 1'b1;
      header_word  = {KIND_DUMP, capture_flag, 5'(dump_ch), capture_seq};
    end else if ((step == STEP_IDLE) && (in_flight == '0) && !(|dump_pending)
                 && frame_active && (reserved < TX_PTR_W'(TX_DEPTH))) begin
      header_write = 1'b1;
      header_word  = {KIND_HIST, sticky[block_ch], 5'(block_ch), frame_seq};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      frame_active <= 1'b0;
      frame_done   <= 1'b0;
      block_ch     <= '0;
      word_count   <= '0;
      read_addr    <= '0;
      dump_ch      <= '0;
      dump_sel     <= '0;
      dump_wait    <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (frame_start) begin
        frame_active <= 1'b1;
      end
      unique case (step)
        STEP_IDLE: begin
          if ((in_flight == '0) && (|dump_pending)
              && (reserved <= TX_PTR_W'(TX_DEPTH-2))) begin
            step      <= STEP_DUMP;
            dump_ch   <= lowest_pending;
            dump_sel  <= lowest_pending[1:0];
            dump_wait <= 1'b1;
          end else if (header_write) begin
            step       <= STEP_BLOCK_READ;
            word_count <= '0;
            read_addr  <= slot_base;
          end
        end
        STEP_DUMP: begin
          dump_wait <= 1'b0;
          if (!dump_wait) begin
            step <= STEP_IDLE;
          end
        end
        STEP_BLOCK_READ: begin
          if (read_issue) begin
            word_count <= word_count + 1'b1;
            read_addr  <= read_addr + 1'b1;
            if (word_count == WORD_COUNT_W'(WORDS_PER_CH-1)) begin
              step <= STEP_BLOCK_END;
            end
          end
        end
        default: begin
          if (in_flight == '0) begin
            step <= STEP_IDLE;
            if (block_ch == CH_W'(NUM_CH-1)) begin
              block_ch     <= '0;
              frame_active <= 1'b0;
              frame_done   <= 1'b1;
            end else begin
              block_ch <= block_ch + 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Read on port B, then write 0 to the same word one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_rd_en   <= 1'b0;
      ext_rd_lane <= '0;
      ext_wr_en   <= 1'b0;
      ext_wr_lane <= '0;
    end else begin
      ext_rd_en   <= read_issue;
      ext_rd_lane <= LANE_W'(block_ch[CH_W-1:2]);
      ext_wr_en   <= ext_rd_en;
      ext_wr_lane <= ext_rd_lane;
    end
  end

  // read_addr moves only into and inside BLOCK_READ, and a block stays in
  // BLOCK_END while its last read is in flight. The two address registers
  // have then caught up with read_addr before the step returns to IDLE.
  clock_gate u_cg_ext_addr (
    .clk_in      (clk),
    .enable      ((step == STEP_BLOCK_READ) || (step == STEP_BLOCK_END)),
    .test_enable (scan_en),
    .clk_out     (clk_ext_addr)
  );

  always_ff @(posedge clk_ext_addr or negedge rst_n) begin
    if (!rst_n) begin
      ext_rd_addr <= '0;
      ext_wr_addr <= '0;
    end else begin
      ext_rd_addr <= read_addr;
      ext_wr_addr <= ext_rd_addr;
    end
  end

  // -------------------------------------------------------------------------
  // Dump and saturation flags
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pending <= '0;
      overwrite    <= '0;
      sticky       <= '0;
    end else begin
      for (int ch = 0; ch < NUM_CH; ch++) begin
        if (dump_capture && (dump_ch == CH_W'(ch))) begin
          dump_pending[ch] <= 1'b0;
          overwrite[ch]    <= 1'b0;
        end else if (dump_pulse[ch] && dump_en) begin
          dump_pending[ch] <= 1'b1;
          overwrite[ch]    <= overwrite[ch] || dump_pending[ch];
        end
        if (sat_pulse[ch]) begin
          sticky[ch] <= 1'b1;
        end else if (header_write && !dump_capture && (block_ch == CH_W'(ch))) begin
          sticky[ch] <= 1'b0;
        end
      end
    end
  end

  // Dump sequence numbers, a gate per channel
  for (genvar ch = 0; ch < NUM_CH; ch++) begin : g_dump_seq
    logic       clk_seq;
    logic [7:0] count;

    clock_gate u_cg_dump_seq (
      .clk_in      (clk),
      .enable      (dump_pulse[ch]),
      .test_enable (scan_en),
      .clk_out     (clk_seq)
    );

    always_ff @(posedge clk_seq or negedge rst_n) begin
      if (!rst_n) begin
        count <= 8'hFF;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign dump_seq[ch] = count;
  end

  // -------------------------------------------------------------------------
  // Gather, one more register for the far lanes
  // -------------------------------------------------------------------------
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_gather
    if (FAR_LANES[lane]) begin : g_far
      logic        clk_hold;
      logic        hold_valid;
      logic [63:0] hold_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_valid <= 1'b0;
        end else begin
          hold_valid <= gather_valid[lane];
        end
      end

      clock_gate u_cg_hold (
        .clk_in      (clk),
        .enable      (gather_valid[lane]),
        .test_enable (scan_en),
        .clk_out     (clk_hold)
      );

      always_ff @(posedge clk_hold or negedge rst_n) begin
        if (!rst_n) begin
          hold_word <= '0;
        end else begin
          hold_word <= {gather_i[lane], gather_q[lane]};
        end
      end

      assign lane_valid[lane] = hold_valid;
      assign lane_word[lane]  = hold_word;
    end else begin : g_near
      assign lane_valid[lane] = gather_valid[lane];
      assign lane_word[lane]  = {gather_i[lane], gather_q[lane]};
    end
  end

  always_comb begin
    gather_next = dump_capture ? dump_word : '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_valid[lane]) begin
        gather_next = gather_next | lane_word[lane];
      end
    end
  end

  assign gather_take = (|lane_valid) || dump_capture;

  // Gather word, read only with gather_word_valid
  clock_gate u_cg_gather (
    .clk_in      (clk),
    .enable      (gather_take),
    .test_enable (scan_en),
    .clk_out     (clk_gather)
  );

  always_ff @(posedge clk_gather or negedge rst_n) begin
    if (!rst_n) begin
      gather_word <= '0;
    end else begin
      gather_word <= gather_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_word_valid <= 1'b0;
      gather_word_last  <= 1'b0;
      gather_count      <= '0;
    end else begin
      gather_word_valid <= gather_take;
      gather_word_last  <= dump_capture || (gather_count == WORD_COUNT_W'(WORDS_PER_CH-1));
      if (header_write) begin
        gather_count <= '0;
      end else if (|lane_valid) begin
        gather_count <= gather_count + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet buffer
  // -------------------------------------------------------------------------

  // Headers and gathered words never meet, because a header is written only
  // when nothing is in flight
  assign entry_write = header_write || gather_word_valid;
  assign entry_data  = gather_word_valid ? {gather_word_last, gather_word}
                                         : {1'b0, 48'd0, header_word};
  assign write_next  = write_count + TX_PTR_W'(entry_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      in_flight   <= '0;
    end else begin
      write_count <= write_next;
      in_flight   <= in_flight + TX_PTR_W'(read_issue || dump_capture) - TX_PTR_W'(gather_word_valid);
    end
  end

  // Low halves
  // A frame header waits for buffer space, measured against the
  // transmitter's read pointer on clk_rd, and that test may not drive a gate.
  // The low halves therefore open in every IDLE cycle of a frame with nothing
  // in flight, and keep their hold path for those cycles.
  assign header_window = (step == STEP_IDLE) && frame_active && (in_flight == '0);

  clock_gate u_cg_entry_low (
    .clk_in      (clk),
    .enable      (gather_word_valid || dump_capture || header_window),
    .test_enable (scan_en),
    .clk_out     (clk_entry_low)
  );

  always_ff @(posedge clk_entry_low or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < TX_DEPTH; entry++) begin
        entry_low[entry] <= '0;
      end
    end else if (entry_write) begin
      entry_low[write_count[TX_PTR_W-2:0]] <= entry_data[15:0];
    end
  end

  // High halves
  // Only gathered words write them. A header entry keeps the high half of an
  // earlier word, which the transmitter never reads.
  for (genvar entry = 0; entry < TX_DEPTH; entry++) begin : g_entry
    logic                   clk_entry;
    logic [TX_ENTRY_W-17:0] high;

    clock_gate u_cg_entry (
      .clk_in      (clk),
      .enable      (gather_word_valid && (write_count[TX_PTR_W-2:0] == (TX_PTR_W-1)'(entry))),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= {gather_word_last, gather_word[63:16]};
      end
    end

    assign entry_high[entry] = high;
  end

  // rd_phase copies the clk_rd divider. The pointer seen by clk_rd moves only
  // on clk edges where clk_rd falls and is steady at every clk_rd rising
  // edge. A simulator then sees the same cycle as the silicon, where the
  // divided clock arrives after clk.
  always_ff @(posedge clk or negedge phase_rst_n) begin
    if (!phase_rst_n) begin
      rd_phase <= 1'b0;
    end else begin
      rd_phase <= !rd_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_write_ptr <= '0;
    end else if (rd_phase) begin
      tx_write_ptr <= write_next;
    end
  end

  assign tx_entry = {entry_high[tx_read_ptr[TX_PTR_W-2:0]], entry_low[tx_read_ptr[TX_PTR_W-2:0]]};

endmodule
