// ---------------------------------------------------------------------------
// reg_file.sv : ring command execution, registers and soft resets
// ---------------------------------------------------------------------------
module reg_file
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       engine_rst_n,
  input  logic                       scan_en,

  // Ring handshake
  input  logic [RING_FRAME_BITS-1:0] ring_command,
  input  logic                       ring_request,
  input  logic                       ring_load,
  input  logic                       ring_holding,
  output logic [RING_FRAME_BITS-1:0] ring_response,
  output logic                       ring_acknowledge,

  // Control
  output logic                       run,
  output logic                       dump_en,
  output logic [31:0]                int_len,
  output logic                       engine_reset,
  output logic                       sample_reset,

  // Engine status
  input  logic [2:0]                 engine_state,
  input  logic                       clear_done,
  input  logic [31:0]                drop_count,
  input  logic [31:0]                sample_count,
  input  logic [31:0]                frame_count,
  input  logic [NUM_CH-1:0]          dump_pending,
  input  logic [NUM_CH-1:0]          armed,

  // Running channel state
  input  logic [1:0]                 slot,
  input  logic                       lane_clk_en,
  output logic                       lane_request,
  input  logic [NUM_LANES-1:0][31:0] now_carr_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_state,

  // Shadows
  output logic [NUM_LANES-1:0]       sh_we,
  output logic [1:0]                 sh_ch,
  output logic [2:0]                 sh_sel,
  output logic [31:0]                sh_wdata,
  input  logic [NUM_LANES-1:0][31:0] sh_rdata,

  // Load requests
  output logic [NUM_CH-1:0]          load_now,
  output logic [NUM_CH-1:0]          load_steps,
  output logic [NUM_CH-1:0]          load_epoch_arm,
  output logic [NUM_CH-1:0]          load_cancel
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_DECODE,
    STEP_EXECUTE,
    STEP_NOW_WAIT,
    STEP_SHADOW_WAIT,
    STEP_ANSWER
  } step_t;

  step_t                      step;

  // Command
  logic                       request_sync;
  logic                       load_sync;
  logic                       holding_sync;
  logic                       request_live;
  logic                       execute;
  logic                       request_seen;
  logic                       command_seen;
  logic                       first_command;
  logic [RING_FRAME_BITS-1:0] command;
  logic [3:0]                 command_op;
  logic [11:0]                command_addr;
  logic [31:0]                command_data;

  // Decode
  logic [11:0]                channel_addr;
  logic                       is_global;
  logic                       is_channel;
  logic [3:0]                 index;
  logic [CH_W-1:0]            channel;
  logic                       global_mapped;
  logic                       channel_mapped;
  logic                       engine_address;
  logic                       engine_busy;
  logic [3:0]                 verdict;
  logic [31:0]                global_value;
  logic [31:0]                status_word;

  // Registered decode
  logic [3:0]                 decoded_status;
  logic                       decoded_write;
  logic                       decoded_now;
  logic                       decoded_shadow;
  logic                       decoded_global;
  logic [3:0]                 decoded_index;
  logic [CH_W-1:0]            decoded_channel;
  logic [31:0]                decoded_value;

  // Registers
  logic [31:0]                scratch;
  logic [4:0]                 engine_timer;
  logic [4:0]                 sample_timer;
  logic                       start_engine;
  logic                       start_sample;

  // NOW capture
  logic [31:0]                now_value;
  logic                       now_ready;

  // Shadow read
  logic [1:0]                 shadow_wait;
  logic [31:0]                shadow_value;

  // Response
  logic                       response_take;
  logic [RING_FRAME_BITS-1:0] response_next;

  // Register writes
  logic                       global_write;
  logic                       int_len_write;
  logic                       scratch_write;
  logic                       shadow_write;

  // Load masks
  logic                       deliver;
  logic                       mask_write;
  logic                       held_any;
  logic                       load_any;
  logic                       held_take;
  logic                       load_take;
  logic [NUM_CH-1:0]          write_now;
  logic [NUM_CH-1:0]          write_steps;
  logic [NUM_CH-1:0]          write_arm;
  logic [NUM_CH-1:0]          held_now;
  logic [NUM_CH-1:0]          held_steps;
  logic [NUM_CH-1:0]          held_arm;

  // Gated banks
  logic                       command_take;
  logic                       decode_take;
  logic                       clk_command;
  logic                       clk_decode;
  logic                       clk_response;
  logic                       clk_shadow_value;
  logic                       clk_int_len;
  logic                       clk_scratch;
  logic                       clk_shadow_data;
  logic                       clk_held;
  logic                       clk_load;

  // -------------------------------------------------------------------------
  // Request detect
  // -------------------------------------------------------------------------
  sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  // A request runs only while the stage still holds its command. Both flags
  // are sampled at the edge that captures the command. A high ring_load
  // proves the word whole, because the stage moves only at the ring_clk edge
  // after ring_load falls, and the holding flag refuses a request whose frame
  // has already passed. A refused request is acknowledged with the command
  // as its response, in case the stage loads it.
  sync_bit u_sync_load (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_load),
    .q     (load_sync)
  );

  sync_bit u_sync_holding (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_holding),
    .q     (holding_sync)
  );

  assign request_live = load_sync && holding_sync;
  assign execute      = (step == STEP_EXECUTE) && request_live;

  assign command_op   = command[RING_OP_LSB   +: RING_OP_WIDTH];
  assign command_addr = command[RING_ADDR_LSB +: RING_ADDR_WIDTH];
  assign command_data = command[RING_DATA_LSB +: RING_DATA_WIDTH];

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------
  assign channel_addr = command_addr - ADDR_CH_BASE;
  assign is_global    = (command_addr[11:4] == '0);
  assign is_channel   = (command_addr >= ADDR_CH_BASE) && (channel_addr < 12'(NUM_CH*CH_STRIDE));
  assign index        = command_addr[3:0];
  assign channel      = channel_addr[4 +: CH_W];

  always_comb begin
    unique case (index)
      ADDR_ID[3:0],
      ADDR_CTRL[3:0],
      ADDR_SOFT_RESET[3:0],
      ADDR_STATUS[3:0],
      ADDR_INT_LEN[3:0],
      ADDR_DROP_COUNT[3:0],
      ADDR_SAMPLE_COUNT[3:0],
      ADDR_FRAME_COUNT[3:0],
      ADDR_LOAD_NOW[3:0],
      ADDR_LOAD_AT_EPOCH[3:0],
      ADDR_LOAD_STEPS[3:0],
      ADDR_DUMP_PENDING[3:0],
      ADDR_LOAD_CANCEL[3:0],
      ADDR_SCRATCH[3:0]: global_mapped = 1'b1;
      default:           global_mapped = 1'b0;
    endcase
  end

  always_comb begin
    unique case (index)
      CH_CARR_STEP,
      CH_CARR_PHASE,
      CH_CODE_STEP,
      CH_CODE_PHASE,
      CH_CODE_STATE,
      CH_CARR_PHASE_NOW,
      CH_CODE_PHASE_NOW,
      CH_CODE_STATE_NOW: channel_mapped = 1'b1;
      default:           channel_mapped = 1'b0;
    endcase
  end

  always_comb begin
    engine_address = 1'b0;
    if (is_global) begin
      unique case (index)
        ADDR_DROP_COUNT[3:0],
        ADDR_SAMPLE_COUNT[3:0],
        ADDR_FRAME_COUNT[3:0],
        ADDR_LOAD_NOW[3:0],
        ADDR_LOAD_AT_EPOCH[3:0],
        ADDR_LOAD_STEPS[3:0],
        ADDR_DUMP_PENDING[3:0],
        ADDR_LOAD_CANCEL[3:0]:  engine_address = 1'b1;
        default:                engine_address = 1'b0;
      endcase
    end else begin
      engine_address = index[3];
    end
  end

  // Engine addresses stay refused until the engine has left its reset
  assign engine_busy = engine_reset || !engine_rst_n;

  always_comb begin
    if (first_command) begin
      verdict = STATUS_NOT_EXECUTED;
    end else if ((command_op != OP_READ) && (command_op != OP_WRITE)) begin
      verdict = STATUS_NOOP;
    end else if (!((is_global && global_mapped) || (is_channel && channel_mapped))) begin
      verdict = STATUS_UNMAPPED;
    end else if (engine_address && engine_busy) begin
      verdict = STATUS_NOT_EXECUTED;
    end else begin
      verdict = STATUS_DONE;
    end
  end

  // -------------------------------------------------------------------------
  // Global read values
  // -------------------------------------------------------------------------
  always_comb begin
    status_word                            = '0;
    status_word[STATUS_CLEAR_DONE_BIT]     = clear_done;
    status_word[STATUS_INTEGRATING_BIT]    = (engine_state == STATUS_STATE_INTEGRATE);
    status_word[STATUS_READOUT_BIT]        = (engine_state == STATUS_STATE_READOUT);
    status_word[STATUS_ENGINE_RESET_BIT]   = engine_reset;
    status_word[STATUS_SAMPLE_RESET_BIT]   = sample_reset;
    status_word[STATUS_DROPPED_BIT]        = (drop_count != '0);
    status_word[STATUS_STATE_LSB +: STATUS_STATE_WIDTH] = engine_state;
  end

  always_comb begin
    global_value = '0;
    unique case (index)
      ADDR_ID[3:0]:            global_value = {ID_RESET[31:8], 8'(NUM_CH)};
      ADDR_CTRL[3:0]:          global_value = {30'd0, dump_en, run};
      ADDR_SOFT_RESET[3:0]:    global_value = {30'd0, sample_reset, engine_reset};
      ADDR_STATUS[3:0]:        global_value = status_word;
      ADDR_INT_LEN[3:0]:       global_value = int_len;
      ADDR_DROP_COUNT[3:0]:    global_value = drop_count;
      ADDR_SAMPLE_COUNT[3:0]:  global_value = sample_count;
      ADDR_FRAME_COUNT[3:0]:   global_value = frame_count;
      ADDR_LOAD_AT_EPOCH[3:0]: global_value = 32'(armed);
      ADDR_DUMP_PENDING[3:0]:  global_value = 32'(dump_pending);
      ADDR_SCRATCH[3:0]:       global_value = scratch;
      default:                 global_value = '0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Command sequencer
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step             <= STEP_IDLE;
      request_seen     <= 1'b0;
      command_seen     <= 1'b0;
      first_command    <= 1'b0;
      shadow_wait      <= '0;
      lane_request     <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      unique case (step)
        STEP_IDLE: begin
          if (request_sync != request_seen) begin
            step          <= STEP_DECODE;
            request_seen  <= request_sync;
            first_command <= !command_seen;
          end
        end
        STEP_DECODE: begin
          step <= STEP_EXECUTE;
        end
        STEP_EXECUTE: begin
          if (!request_live) begin
            step <= STEP_ANSWER;
          end else if (decoded_now) begin
            step         <= STEP_NOW_WAIT;
            command_seen <= 1'b1;
            lane_request <= 1'b1;
          end else if (decoded_shadow) begin
            step         <= STEP_SHADOW_WAIT;
            command_seen <= 1'b1;
            shadow_wait  <= 2'd2;
          end else begin
            command_seen <= 1'b1;
            step         <= STEP_ANSWER;
          end
        end
        STEP_NOW_WAIT: begin
          if (now_ready) begin
            step         <= STEP_ANSWER;
            lane_request <= 1'b0;
          end
        end
        STEP_SHADOW_WAIT: begin
          shadow_wait <= shadow_wait - 1'b1;
          if (shadow_wait == '0) begin
            step <= STEP_ANSWER;
          end
        end
        default: begin
          step             <= STEP_IDLE;
          ring_acknowledge <= !ring_acknowledge;
        end
      endcase
    end
  end

  // Command word
  assign command_take = (step == STEP_IDLE) && (request_sync != request_seen);

  clock_gate u_cg_command (
    .clk_in      (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .clk_out     (clk_command)
  );

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= ring_command;
    end
  end

  // Decoded command and shadow select
  assign decode_take = (step == STEP_DECODE);

  clock_gate u_cg_decode (
    .clk_in      (clk),
    .enable      (decode_take),
    .test_enable (scan_en),
    .clk_out     (clk_decode)
  );

  always_ff @(posedge clk_decode or negedge rst_n) begin
    if (!rst_n) begin
      decoded_status  <= '0;
      decoded_write   <= 1'b0;
      decoded_now     <= 1'b0;
      decoded_shadow  <= 1'b0;
      decoded_global  <= 1'b0;
      decoded_index   <= '0;
      decoded_channel <= '0;
      decoded_value   <= '0;
      sh_ch           <= '0;
      sh_sel          <= '0;
    end else begin
      decoded_status  <= verdict;
      decoded_write   <= (verdict == STATUS_DONE) && (command_op == OP_WRITE);
      decoded_now     <= (verdict == STATUS_DONE) && (command_op == OP_READ) && is_channel && index[3];
      decoded_shadow  <= (verdict == STATUS_DONE) && (command_op == OP_READ) && is_channel && !index[3];
      decoded_global  <= is_global;
      decoded_index   <= index;
      decoded_channel <= channel;
      decoded_value   <= is_global ? global_value : '0;
      sh_ch           <= channel[1:0];
      sh_sel          <= index[2:0];
    end
  end

  // Response word
  always_comb begin
    response_take = 1'b0;
    response_next = {decoded_status, command_addr, 32'd0};
    unique case (step)
      STEP_EXECUTE: begin
        response_take = !request_live || !(decoded_now || decoded_shadow);
        if (!request_live) begin
          response_next = command;
        end else if (decoded_status == STATUS_NOOP) begin
          response_next = {STATUS_NOOP, 44'd0};
        end else if ((decoded_status == STATUS_DONE) && (command_op == OP_READ)) begin
          response_next = {STATUS_DONE, command_addr, decoded_value};
        end
      end
      STEP_NOW_WAIT: begin
        response_take = now_ready;
        response_next = {STATUS_DONE, command_addr, now_value};
      end
      STEP_SHADOW_WAIT: begin
        response_take = (shadow_wait == '0);
        response_next = {STATUS_DONE, command_addr, shadow_value};
      end
      default: begin
      end
    endcase
  end

  clock_gate u_cg_response (
    .clk_in      (clk),
    .enable      (response_take),
    .test_enable (scan_en),
    .clk_out     (clk_response)
  );

  always_ff @(posedge clk_response or negedge rst_n) begin
    if (!rst_n) begin
      ring_response <= '0;
    end else begin
      ring_response <= response_next;
    end
  end

  // -------------------------------------------------------------------------
  // NOW capture
  // -------------------------------------------------------------------------

  // A lane shows the channel of the current slot only while its clock runs
  assign now_ready = lane_clk_en && (slot == decoded_channel[1:0]);

  always_comb begin
    now_value = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (decoded_channel[CH_W-1:2] == (CH_W-2)'(lane)) begin
        unique case (decoded_index)
          CH_CARR_PHASE_NOW: now_value = now_carr_phase[lane];
          CH_CODE_PHASE_NOW: now_value = now_code_phase[lane];
          default:           now_value = now_code_state[lane];
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shadow read
  // -------------------------------------------------------------------------

  // sh_ch and sh_sel are set in STEP_DECODE. The lanes register the shadow
  // they pick, and the lane word is registered here, so it is ready three
  // cycles after STEP_EXECUTE. Only the wait steps need the register.
  clock_gate u_cg_shadow_value (
    .clk_in      (clk),
    .enable      (step == STEP_SHADOW_WAIT),
    .test_enable (scan_en),
    .clk_out     (clk_shadow_value)
  );

  always_ff @(posedge clk_shadow_value or negedge rst_n) begin
    if (!rst_n) begin
      shadow_value <= '0;
    end else begin
      shadow_value <= sh_rdata[decoded_channel[CH_W-1:2]];
    end
  end

  // -------------------------------------------------------------------------
  // Register writes
  // -------------------------------------------------------------------------
  assign start_engine = decoded_write && decoded_global && (decoded_index == ADDR_SOFT_RESET[3:0])
                     && command_data[SOFT_RESET_ENGINE_BIT];
  assign start_sample = start_engine
                     || (decoded_write && decoded_global && (decoded_index == ADDR_SOFT_RESET[3:0])
                         && command_data[SOFT_RESET_SAMPLE_BIT]);

  assign global_write  = execute && decoded_write && decoded_global;
  assign int_len_write = global_write && (decoded_index == ADDR_INT_LEN[3:0]);
  assign scratch_write = global_write && (decoded_index == ADDR_SCRATCH[3:0]);
  assign shadow_write  = execute && decoded_write && !decoded_global && !decoded_index[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run     <= CTRL_RESET[CTRL_RUN_BIT];
      dump_en <= CTRL_RESET[CTRL_DUMP_EN_BIT];
    end else if (global_write && (decoded_index == ADDR_CTRL[3:0])) begin
      run     <= command_data[CTRL_RUN_BIT];
      dump_en <= command_data[CTRL_DUMP_EN_BIT];
    end
  end

  // INT_LEN
  clock_gate u_cg_int_len (
    .clk_in      (clk),
    .enable      (int_len_write),
    .test_enable (scan_en),
    .clk_out     (clk_int_len)
  );

  always_ff @(posedge clk_int_len or negedge rst_n) begin
    if (!rst_n) begin
      int_len <= INT_LEN_RESET;
    end else begin
      int_len <= command_data;
    end
  end

  // SCRATCH
  clock_gate u_cg_scratch (
    .clk_in      (clk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .clk_out     (clk_scratch)
  );

  always_ff @(posedge clk_scratch or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= SCRATCH_RESET;
    end else begin
      scratch <= command_data;
    end
  end

  // Shadow write pulse and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_we <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        sh_we[lane] <= shadow_write && (decoded_channel[CH_W-1:2] == (CH_W-2)'(lane));
      end
    end
  end

  clock_gate u_cg_shadow_data (
    .clk_in      (clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .clk_out     (clk_shadow_data)
  );

  always_ff @(posedge clk_shadow_data or negedge rst_n) begin
    if (!rst_n) begin
      sh_wdata <= '0;
    end else begin
      sh_wdata <= command_data;
    end
  end

  // -------------------------------------------------------------------------
  // Load masks
  // -------------------------------------------------------------------------

  // A written mask is held and reaches the lanes in the slot-3 cycle, the
  // cycle in which the next sample is popped. Every channel of the mask then
  // acts at the same sample, the first one popped after the cycle in which
  // the write executes. A write in a pop cycle acts at the sample after.
  assign deliver     = (slot == 2'd2);
  assign write_now   = (global_write && (decoded_index == ADDR_LOAD_NOW[3:0]))
                     ? command_data[NUM_CH-1:0] : '0;
  assign write_steps = (global_write && (decoded_index == ADDR_LOAD_STEPS[3:0]))
                     ? command_data[NUM_CH-1:0] : '0;
  assign write_arm   = (global_write && (decoded_index == ADDR_LOAD_AT_EPOCH[3:0]))
                     ? command_data[NUM_CH-1:0] : '0;

  // A cancel is not held for the slot-3 cycle. It reaches the request flags
  // of the lanes in the cycle in which the write executes. Its address comes
  // from the command register, which holds it from the decode step on.
  assign load_cancel = (global_write && (index == ADDR_LOAD_CANCEL[3:0]))
                     ? command_data[NUM_CH-1:0] : '0;

  // held_any and load_any are 1 while a mask may hold a set bit, so the two
  // banks are clocked only in the cycles that change them
  assign mask_write = global_write
                   && ((decoded_index == ADDR_LOAD_NOW[3:0])
                       || (decoded_index == ADDR_LOAD_STEPS[3:0])
                       || (decoded_index == ADDR_LOAD_AT_EPOCH[3:0]));
  assign held_take  = mask_write || (deliver && held_any);
  assign load_take  = (deliver && (held_any || mask_write)) || load_any;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      held_any <= 1'b0;
      load_any <= 1'b0;
    end else begin
      load_any <= deliver && (held_any || mask_write);
      if (deliver) begin
        held_any <= 1'b0;
      end else if (mask_write) begin
        held_any <= 1'b1;
      end
    end
  end

  // Held masks
  clock_gate u_cg_held (
    .clk_in      (clk),
    .enable      (held_take),
    .test_enable (scan_en),
    .clk_out     (clk_held)
  );

  always_ff @(posedge clk_held or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      held_now   <= '0;
      held_steps <= '0;
      held_arm   <= '0;
    end else if (deliver) begin
      held_now   <= '0;
      held_steps <= '0;
      held_arm   <= '0;
    end else begin
      held_now   <= held_now   | write_now;
      held_steps <= held_steps | write_steps;
      held_arm   <= held_arm   | write_arm;
    end
  end

  // Mask pulses to the lanes
  clock_gate u_cg_load (
    .clk_in      (clk),
    .enable      (load_take),
    .test_enable (scan_en),
    .clk_out     (clk_load)
  );

  always_ff @(posedge clk_load or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      load_now       <= '0;
      load_steps     <= '0;
      load_epoch_arm <= '0;
    end else if (deliver) begin
      load_now       <= held_now   | write_now;
      load_steps     <= held_steps | write_steps;
      load_epoch_arm <= held_arm   | write_arm;
    end else begin
      load_now       <= '0;
      load_steps     <= '0;
      load_epoch_arm <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Soft-reset timers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_reset <= 1'b0;
      engine_timer <= '0;
      sample_reset <= 1'b0;
      sample_timer <= '0;
    end else begin
      if (execute && start_engine) begin
        engine_reset <= 1'b1;
        engine_timer <= 5'(SOFT_RESET_LEN-1);
      end else if (engine_reset) begin
        engine_timer <= engine_timer - 1'b1;
        if (engine_timer == '0) begin
          engine_reset <= 1'b0;
        end
      end
      if (execute && start_sample) begin
        sample_reset <= 1'b1;
        sample_timer <= 5'(SOFT_RESET_LEN-1);
      end else if (sample_reset) begin
        sample_timer <= sample_timer - 1'b1;
        if (sample_timer == '0) begin
          sample_reset <= 1'b0;
        end
      end
    end
  end

endmodule
