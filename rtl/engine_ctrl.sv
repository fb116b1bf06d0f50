// ---------------------------------------------------------------------------
// engine_ctrl.sv : slot counter, sample issue and integration control
// ---------------------------------------------------------------------------
module engine_ctrl
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sample FIFO
  input  logic [FIFO_WORD_W-1:0] fifo_sample,
  input  logic                   fifo_empty,
  output logic                   fifo_pop,

  // Configuration
  input  logic                   run,
  input  logic [31:0]            int_len,

  // Issued sample to the lanes
  output logic [1:0]             slot,
  output logic                   smp_valid,
  output logic [7:0]             smp_i,
  output logic [7:0]             smp_q,
  output logic [1:0]             smp_tag,
  output logic                   smp_mark,
  output logic [1:0]             smp_offset,
  output logic                   smp_accum,

  // Lane clock gates
  output logic                   lane_clk_en,
  input  logic [NUM_LANES-1:0]   lane_busy,
  input  logic                   lane_request,

  // Histogram memory access
  output logic                   ext_en,
  output logic [NUM_LANES-1:0]   ext_rd_en,
  output logic [HIST_ADDR_W-1:0] ext_rd_addr,
  output logic [NUM_LANES-1:0]   ext_wr_en,
  output logic [HIST_ADDR_W-1:0] ext_wr_addr,

  // Readout
  output logic                   frame_start,
  input  logic                   frame_done,
  input  logic                   readout_rd_en,
  input  logic [LANE_W-1:0]      readout_rd_lane,
  input  logic [HIST_ADDR_W-1:0] readout_rd_addr,
  input  logic                   readout_wr_en,
  input  logic [LANE_W-1:0]      readout_wr_lane,
  input  logic [HIST_ADDR_W-1:0] readout_wr_addr,

  // Status
  output logic [2:0]             state,
  output logic                   clear_done,
  output logic [31:0]            drop_count,
  output logic [31:0]            sample_count,
  output logic [31:0]            frame_count
);

  localparam int DRAIN_LEN = 16;
  localparam int TAIL_LEN  = 2;

  logic                   boundary;
  logic                   head_mark;
  logic                   start_allowed;
  logic                   accum_next;
  logic                   issued;
  logic [2:0]             weight;
  logic [2:0]             first_weight;
  logic                   last_sample;
  logic                   start;
  logic                   length_step;
  logic [16:0]            remaining_low;
  logic [15:0]            remaining_high;
  logic [31:0]            remaining;

  logic                   count_step;
  logic [16:0]            sample_low;
  logic [16:0]            drop_low;
  logic                   frame_step;
  logic [16:0]            frame_low;

  logic [HIST_ADDR_W-1:0] clear_count;
  logic [3:0]             drain_count;
  logic [1:0]             tail_count;
  logic                   busy_any;
  logic                   gate_on;

  // Gated banks
  logic                   frame_end;
  logic                   ext_take;
  logic                   clk_sample;
  logic                   clk_count_low;
  logic                   clk_count;
  logic                   clk_frame_low;
  logic                   clk_frame_count;
  logic                   clk_length_low;
  logic                   clk_length;
  logic                   clk_clear;
  logic                   clk_ext_addr;

  // -------------------------------------------------------------------------
  // Slot counter and sample issue
  // -------------------------------------------------------------------------
  assign boundary      = (slot == 2'd3);
  assign fifo_pop      = boundary && !fifo_empty;
  assign head_mark     = fifo_sample[18];
  assign start_allowed = run && ((state == STATUS_STATE_IDLE) || (state == STATUS_STATE_WAIT_EPOCH));
  assign accum_next    = (state == STATUS_STATE_INTEGRATE) || (start_allowed && head_mark);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= '0;
      smp_valid <= 1'b0;
      smp_accum <= 1'b0;
      issued    <= 1'b0;
    end else begin
      slot   <= slot + 1'b1;
      issued <= fifo_pop;
      if (boundary) begin
        smp_valid <= !fifo_empty;
        smp_accum <= !fifo_empty && accum_next;
      end
    end
  end

  clock_gate u_cg_sample (
    .clk_in      (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .clk_out     (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      smp_i      <= '0;
      smp_q      <= '0;
      smp_tag    <= '0;
      smp_mark   <= 1'b0;
      smp_offset <= '0;
    end else begin
      smp_i      <= fifo_sample[7:0];
      smp_q      <= fifo_sample[15:8];
      smp_tag    <= fifo_sample[17:16];
      smp_mark   <= fifo_sample[18];
      smp_offset <= fifo_sample[20:19];
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  // Every count moves in two steps, the low half first and the carry into the
  // high half one cycle later, which keeps every adder within 16 bits.
  // Samples are four cycles apart and frames far more. The steps never
  // overlap, and a read sees a counter either before or after its update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step <= 1'b0;
      frame_step <= 1'b0;
    end else begin
      count_step <= issued;
      frame_step <= frame_end;
    end
  end

  // Sample and drop counts
  clock_gate u_cg_count_low (
    .clk_in      (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .clk_out     (clk_count_low)
  );

  always_ff @(posedge clk_count_low or negedge rst_n) begin
    if (!rst_n) begin
      sample_low <= '0;
      drop_low   <= '0;
    end else begin
      sample_low <= {1'b0, sample_count[15:0]} + 17'd1;
      drop_low   <= {1'b0, drop_count[15:0]} + 17'(smp_tag);
    end
  end

  clock_gate u_cg_count (
    .clk_in      (clk),
    .enable      (count_step),
    .test_enable (scan_en),
    .clk_out     (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      drop_count   <= '0;
    end else begin
      sample_count <= {sample_count[31:16] + 16'(sample_low[16]), sample_low[15:0]};
      if (drop_low[16] && (&drop_count[31:16])) begin
        drop_count <= '1;
      end else begin
        drop_count <= {drop_count[31:16] + 16'(drop_low[16]), drop_low[15:0]};
      end
    end
  end

  // Frame count
  assign frame_end = (state == STATUS_STATE_READOUT) && frame_done;

  clock_gate u_cg_frame_low (
    .clk_in      (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .clk_out     (clk_frame_low)
  );

  always_ff @(posedge clk_frame_low or negedge rst_n) begin
    if (!rst_n) begin
      frame_low <= '0;
    end else begin
      frame_low <= {1'b0, frame_count[15:0]} + 17'd1;
    end
  end

  clock_gate u_cg_frame_count (
    .clk_in      (clk),
    .enable      (frame_step),
    .test_enable (scan_en),
    .clk_out     (clk_frame_count)
  );

  always_ff @(posedge clk_frame_count or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= {frame_count[31:16] + 16'(frame_low[16]), frame_low[15:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Integration length
  // -------------------------------------------------------------------------

  // The first sample of an integration counts 1 plus its mark offset, later
  // ones 1 plus their tag
  assign weight       = {1'b0, smp_tag} + 3'd1;
  assign first_weight = {1'b0, smp_offset} + 3'd1;
  assign start        = issued && smp_accum && (state != STATUS_STATE_INTEGRATE);
  assign last_sample  = start ? ((int_len[31:3] == '0) && (int_len[2:0] <= first_weight))
                              : ((remaining[31:3] == '0) && (remaining[2:0] <= weight));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_step <= 1'b0;
    end else begin
      length_step <= start || (issued && (state == STATUS_STATE_INTEGRATE));
    end
  end

  clock_gate u_cg_length_low (
    .clk_in      (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .clk_out     (clk_length_low)
  );

  always_ff @(posedge clk_length_low or negedge rst_n) begin
    if (!rst_n) begin
      remaining_low  <= '0;
      remaining_high <= '0;
    end else if (start) begin
      remaining_low  <= {1'b0, int_len[15:0]} - 17'(first_weight);
      remaining_high <= int_len[31:16];
    end else begin
      remaining_low  <= {1'b0, remaining[15:0]} - 17'(weight);
      remaining_high <= remaining[31:16];
    end
  end

  clock_gate u_cg_length (
    .clk_in      (clk),
    .enable      (length_step),
    .test_enable (scan_en),
    .clk_out     (clk_length)
  );

  always_ff @(posedge clk_length or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= {remaining_high - 16'(remaining_low[16]), remaining_low[15:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Integration state machine
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATUS_STATE_CLEAR;
      drain_count <= '0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      unique case (state)
        STATUS_STATE_CLEAR: begin
          if (clear_count == HIST_ADDR_W'(CLEAR_LEN-1)) begin
            state <= STATUS_STATE_IDLE;
          end
        end
        STATUS_STATE_IDLE,
        STATUS_STATE_WAIT_EPOCH: begin
          drain_count <= 4'(DRAIN_LEN-1);
          if (start) begin
            state <= last_sample ? STATUS_STATE_DRAIN : STATUS_STATE_INTEGRATE;
          end else if (!run) begin
            state <= STATUS_STATE_IDLE;
          end
        end
        STATUS_STATE_INTEGRATE: begin
          if (issued && last_sample) begin
            state <= STATUS_STATE_DRAIN;
          end
        end
        STATUS_STATE_DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == '0) begin
            state       <= STATUS_STATE_READOUT;
            frame_start <= 1'b1;
          end
        end
        STATUS_STATE_READOUT: begin
          if (frame_done) begin
            state <= STATUS_STATE_WAIT_EPOCH;
          end
        end
        default: begin
          state <= STATUS_STATE_IDLE;
        end
      endcase
    end
  end

  assign clear_done = (state != STATUS_STATE_CLEAR);

  // Clear address
  clock_gate u_cg_clear (
    .clk_in      (clk),
    .enable      (state == STATUS_STATE_CLEAR),
    .test_enable (scan_en),
    .clk_out     (clk_clear)
  );

  always_ff @(posedge clk_clear or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Lane clock enable
  // -------------------------------------------------------------------------

  // The enable changes only where slot 3 ends. A gated lane then misses whole
  // sample periods and its rotation stays in step with the slot.
  assign gate_on = !fifo_empty
                || (tail_count != '0)
                || busy_any
                || lane_request
                || (state == STATUS_STATE_CLEAR)
                || (state == STATUS_STATE_DRAIN)
                || (state == STATUS_STATE_READOUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clk_en <= 1'b1;
      tail_count  <= '0;
      busy_any    <= 1'b0;
    end else begin
      busy_any <= |lane_busy;
      if (boundary) begin
        lane_clk_en <= gate_on;
        if (!fifo_empty) begin
          tail_count <= 2'(TAIL_LEN);
        end else if (tail_count != '0) begin
          tail_count <= tail_count - 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Histogram memory access, clear pass or readout
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_en    <= 1'b0;
      ext_rd_en <= '0;
      ext_wr_en <= '0;
    end else if (state == STATUS_STATE_CLEAR) begin
      ext_en    <= 1'b1;
      ext_rd_en <= '0;
      ext_wr_en <= '1;
    end else begin
      ext_en <= (state == STATUS_STATE_READOUT);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        ext_rd_en[lane] <= readout_rd_en && (readout_rd_lane == LANE_W'(lane));
        ext_wr_en[lane] <= readout_wr_en && (readout_wr_lane == LANE_W'(lane));
      end
    end
  end

  // Memory addresses
  // The readout moves its addresses only in READOUT, and ext_en adds the
  // cycle after CLEAR and after READOUT. In CLEAR the read address loads the
  // readout's reset value of 0, which it already holds.
  assign ext_take = (state == STATUS_STATE_CLEAR) || (state == STATUS_STATE_READOUT) || ext_en;

  clock_gate u_cg_ext_addr (
    .clk_in      (clk),
    .enable      (ext_take),
    .test_enable (scan_en),
    .clk_out     (clk_ext_addr)
  );

  always_ff @(posedge clk_ext_addr or negedge rst_n) begin
    if (!rst_n) begin
      ext_rd_addr <= '0;
      ext_wr_addr <= '0;
    end else begin
      ext_rd_addr <= readout_rd_addr;
      ext_wr_addr <= (state == STATUS_STATE_CLEAR) ? clear_count : readout_wr_addr;
    end
  end

endmodule
