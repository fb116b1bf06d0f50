// ---------------------------------------------------------------------------
// channel_state.sv : NCO and code state of four channels
// ---------------------------------------------------------------------------
module channel_state
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,

  input  logic [1:0]       slot,
  input  logic [1:0]       next_slot,
  input  logic             sample_valid,
  input  logic             sample_mark,
  input  logic [1:0]       next_tag,
  input  logic             next_mark,
  input  logic [1:0]       next_offset,

  input  logic             sh_we,
  input  logic [1:0]       sh_ch,
  input  logic [2:0]       sh_sel,
  input  logic [31:0]      sh_wdata,
  output logic [31:0]      sh_rdata,

  input  logic [SLOTS-1:0] load_now,
  input  logic [SLOTS-1:0] load_steps,
  input  logic [SLOTS-1:0] load_epoch_arm,
  input  logic [SLOTS-1:0] load_cancel,
  output logic [SLOTS-1:0] armed,
  output logic             load_pending,

  input  logic             prompt_negative,
  output logic             dump,
  output logic             restart,

  output logic [31:0]      now_carr_phase,
  output logic [31:0]      now_code_phase,
  output logic [31:0]      now_code_state,

  output logic [3:0]       carrier_index,
  output logic [3:0]       code_fraction,
  output logic [4:0]       chip_window,
  output logic             data_sign
);

  typedef struct packed {
    logic [31:0] carr_phase;
    logic [31:0] carr_step;
    logic [31:0] code_phase;
    logic [29:0] code_step;
    logic [9:0]  chip;
    logic [9:0]  g2;
    logic [9:0]  g1;
    logic        data_sign;
  } channel_t;

  typedef struct packed {
    logic [31:0] carr_step;
    logic [31:0] carr_phase;
    logic [29:0] code_step;
    logic [31:0] code_phase;
    logic        data_sign;
    logic [9:0]  chip;
    logic [9:0]  g2;
    logic [9:0]  g1;
  } shadow_t;

  function automatic logic [31:0] majority(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  // Phase plus count steps, count 0 to 4. The single step of an odd count
  // and the doubled or quadrupled step go through one carry-save row, so one
  // carry chain remains.
  function automatic logic [32:0] advance_sum(
    input logic [32:0] phase,
    input logic [32:0] step,
    input logic [2:0]  count
  );
    logic [32:0] single;
    logic [32:0] multiple;
    logic [32:0] sum;
    logic [32:0] carry;
    single   = count[0] ? step : '0;
    multiple = count[1] ? {step[31:0], 1'b0}  :
               count[2] ? {step[30:0], 2'b00} : '0;
    sum      = phase ^ single ^ multiple;
    carry    = {majority(phase[31:0], single[31:0], multiple[31:0]), 1'b0};
    return sum + carry;
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  shadow_t shadow      [SLOTS];
  shadow_t shadow_next [SLOTS];

  always_comb begin
    shadow_next = shadow;
    if (sh_we) begin
      case ({1'b0, sh_sel})
        CH_CARR_STEP:  shadow_next[sh_ch].carr_step  = sh_wdata;
        CH_CARR_PHASE: shadow_next[sh_ch].carr_phase = sh_wdata;
        CH_CODE_STEP:  shadow_next[sh_ch].code_step  = sh_wdata[CODE_STEP_STEP_LSB +: CODE_STEP_STEP_WIDTH];
        CH_CODE_PHASE: shadow_next[sh_ch].code_phase = sh_wdata;
        CH_CODE_STATE: begin
          shadow_next[sh_ch].data_sign = sh_wdata[CODE_STATE_DATA_SIGN_BIT];
          shadow_next[sh_ch].chip      = sh_wdata[CODE_STATE_CHIP_LSB +: CODE_STATE_CHIP_WIDTH];
          shadow_next[sh_ch].g2        = sh_wdata[CODE_STATE_G2_LSB   +: CODE_STATE_G2_WIDTH];
          shadow_next[sh_ch].g1        = sh_wdata[CODE_STATE_G1_LSB   +: CODE_STATE_G1_WIDTH];
        end
        default: ;
      endcase
    end
  end

  // Each field of each channel has its own gate, opened only by a write to
  // it, so the flops take the write data with no hold multiplexer.
  for (genvar c = 0; c < SLOTS; c++) begin : g_shadow
    logic        write_carr_step;
    logic        write_carr_phase;
    logic        write_code_step;
    logic        write_code_phase;
    logic        write_code_state;
    logic        clk_carr_step;
    logic        clk_carr_phase;
    logic        clk_code_step;
    logic        clk_code_phase;
    logic        clk_code_state;
    logic [31:0] carr_step;
    logic [31:0] carr_phase;
    logic [29:0] code_step;
    logic [31:0] code_phase;
    logic [30:0] code_state;

    assign write_carr_step  = sh_we && sh_ch == 2'(c) && {1'b0, sh_sel} == CH_CARR_STEP;
    assign write_carr_phase = sh_we && sh_ch == 2'(c) && {1'b0, sh_sel} == CH_CARR_PHASE;
    assign write_code_step  = sh_we && sh_ch == 2'(c) && {1'b0, sh_sel} == CH_CODE_STEP;
    assign write_code_phase = sh_we && sh_ch == 2'(c) && {1'b0, sh_sel} == CH_CODE_PHASE;
    assign write_code_state = sh_we && sh_ch == 2'(c) && {1'b0, sh_sel} == CH_CODE_STATE;

    clock_gate u_cg_carr_step (
      .clk_in      (clk),
      .enable      (write_carr_step),
      .test_enable (scan_en),
      .clk_out     (clk_carr_step)
    );

    clock_gate u_cg_carr_phase (
      .clk_in      (clk),
      .enable      (write_carr_phase),
      .test_enable (scan_en),
      .clk_out     (clk_carr_phase)
    );

    clock_gate u_cg_code_step (
      .clk_in      (clk),
      .enable      (write_code_step),
      .test_enable (scan_en),
      .clk_out     (clk_code_step)
    );

    clock_gate u_cg_code_phase (
      .clk_in      (clk),
      .enable      (write_code_phase),
      .test_enable (scan_en),
      .clk_out     (clk_code_phase)
    );

    clock_gate u_cg_code_state (
      .clk_in      (clk),
      .enable      (write_code_state),
      .test_enable (scan_en),
      .clk_out     (clk_code_state)
    );

    always_ff @(posedge clk_carr_step or negedge cfg_rst_n) begin
      if (!cfg_rst_n) carr_step <= '0;
      else            carr_step <= sh_wdata;
    end

    always_ff @(posedge clk_carr_phase or negedge cfg_rst_n) begin
      if (!cfg_rst_n) carr_phase <= '0;
      else            carr_phase <= sh_wdata;
    end

    always_ff @(posedge clk_code_step or negedge cfg_rst_n) begin
      if (!cfg_rst_n) code_step <= '0;
      else            code_step <= sh_wdata[CODE_STEP_STEP_LSB +: CODE_STEP_STEP_WIDTH];
    end

    always_ff @(posedge clk_code_phase or negedge cfg_rst_n) begin
      if (!cfg_rst_n) code_phase <= '0;
      else            code_phase <= sh_wdata;
    end

    always_ff @(posedge clk_code_state or negedge cfg_rst_n) begin
      if (!cfg_rst_n) code_state <= '0;
      else            code_state <= {sh_wdata[CODE_STATE_DATA_SIGN_BIT],
                                     sh_wdata[CODE_STATE_CHIP_LSB +: CODE_STATE_CHIP_WIDTH],
                                     sh_wdata[CODE_STATE_G2_LSB   +: CODE_STATE_G2_WIDTH],
                                     sh_wdata[CODE_STATE_G1_LSB   +: CODE_STATE_G1_WIDTH]};
    end

    assign shadow[c] = '{carr_step:  carr_step,
                         carr_phase: carr_phase,
                         code_step:  code_step,
                         code_phase: code_phase,
                         data_sign:  code_state[30],
                         chip:       code_state[29:20],
                         g2:         code_state[19:10],
                         g1:         code_state[9:0]};
  end

  // Shadow read-back
  shadow_t     selected;
  logic [31:0] read_value;

  assign selected = shadow[sh_ch];

  always_comb begin
    case ({1'b0, sh_sel})
      CH_CARR_STEP:  read_value = selected.carr_step;
      CH_CARR_PHASE: read_value = selected.carr_phase;
      CH_CODE_STEP:  read_value = {2'b00, selected.code_step};
      CH_CODE_PHASE: read_value = selected.code_phase;
      CH_CODE_STATE: read_value = {1'b0, selected.data_sign, selected.chip, selected.g2, selected.g1};
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      sh_rdata <= '0;
    end else begin
      sh_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Load requests
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] now_request;
  logic [SLOTS-1:0] now_request_next;
  logic [SLOTS-1:0] steps_request;
  logic [SLOTS-1:0] steps_request_next;
  logic [SLOTS-1:0] epoch_armed;
  logic [SLOTS-1:0] epoch_armed_next;
  logic [SLOTS-1:0] served;

  always_comb begin
    served       = '0;
    served[slot] = sample_valid;
  end

  // A request pulse in the cycle of its own channel's S0 stays pending for the
  // next sample, because the set term wins over the clear.
  assign now_request_next   = load_now       | (now_request   & ~served);
  assign steps_request_next = load_steps     | (steps_request & ~served);
  // A cancel clears the armed flag ahead of the S0 operand choice, so a
  // load that the flag would start at the next marked sample is never begun.
  assign epoch_armed_next   = (load_epoch_arm | (epoch_armed & ~(served & {SLOTS{sample_mark}}))) & ~load_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_request   <= '0;
      steps_request <= '0;
      epoch_armed   <= '0;
    end else begin
      now_request   <= now_request_next;
      steps_request <= steps_request_next;
      epoch_armed   <= epoch_armed_next;
    end
  end

  assign armed        = epoch_armed;
  assign load_pending = |{now_request, steps_request};

  // ---------------------------------------------------------------------------
  // S0 load selection and advance
  // ---------------------------------------------------------------------------

  // Each channel's state stays in its own entry, which is clocked only at the
  // end of that channel's S0 with a sample. The S0 channel is the one of the
  // lane's slot and the next one that of the engine's slot counter.
  channel_t entry [SLOTS];
  channel_t current;
  channel_t upcoming;
  channel_t next;

  assign current  = entry[slot];
  assign upcoming = entry[next_slot];

  // Adder operands of the next S0 are chosen a cycle ahead, from the next
  // channel's entry or from its shadow, to keep the slot select and the load
  // decision off the adder path. A load at a marked sample adds the mark
  // offset to the shadow phases, so that the loaded state refers to the
  // epoch's own sample, and a load elsewhere adds the tag. An advance adds
  // 1 + tag.
  logic        load_ahead;
  logic        step_load_ahead;
  logic [2:0]  step_count_ahead;
  logic [2:0]  step_count;
  logic [31:0] carr_phase_used;
  logic [31:0] carr_step_used;
  logic [31:0] code_phase_used;
  logic [29:0] code_step_used;

  assign load_ahead      = now_request_next[next_slot] | (epoch_armed_next[next_slot] & next_mark);
  assign step_load_ahead = steps_request_next[next_slot];

  assign step_count_ahead = !load_ahead ? {1'b0, next_tag} + 3'd1
                          : next_mark   ? {1'b0, next_offset}
                          :               {1'b0, next_tag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count      <= '0;
      carr_phase_used <= '0;
      carr_step_used  <= '0;
      code_phase_used <= '0;
      code_step_used  <= '0;
    end else begin
      step_count      <= step_count_ahead;
      carr_phase_used <= load_ahead ? shadow_next[next_slot].carr_phase : upcoming.carr_phase;
      code_phase_used <= load_ahead ? shadow_next[next_slot].code_phase : upcoming.code_phase;
      carr_step_used  <= (load_ahead || step_load_ahead) ? shadow_next[next_slot].carr_step : upcoming.carr_step;
      code_step_used  <= (load_ahead || step_load_ahead) ? shadow_next[next_slot].code_step : upcoming.code_step;
    end
  end

  logic        full_load;
  logic [31:0] carr_sum;
  logic [32:0] code_sum;

  assign full_load = sample_valid & (now_request[slot] | (epoch_armed[slot] & sample_mark));

  assign carr_sum  = 32'(advance_sum({1'b0, carr_phase_used}, {1'b0, carr_step_used}, step_count));
  assign code_sum  = advance_sum({1'b0, code_phase_used}, {3'b0, code_step_used}, step_count);

  // Code state at the start of the sample
  logic [9:0] g1_base;
  logic [9:0] g2_base;
  logic [9:0] chip_base;

  assign g1_base   = full_load ? shadow[slot].g1   : current.g1;
  assign g2_base   = full_load ? shadow[slot].g2   : current.g2;
  assign chip_base = full_load ? shadow[slot].chip : current.chip;

  logic [9:0] g1_next;
  logic [9:0] g2_next;
  logic [9:0] chip_next;
  logic       epoch_wrap;

  ca_code_gen u_code (
    .g1         (g1_base),
    .g2         (g2_base),
    .chip       (chip_base),
    .advance    (sample_valid & code_sum[32]),
    .g1_next    (g1_next),
    .g2_next    (g2_next),
    .chip_next  (chip_next),
    .epoch_wrap (epoch_wrap)
  );

  // A carry at a load moves the chip on but never dumps, because the prompt
  // sums restart anyway.
  assign dump    = epoch_wrap & ~full_load;
  assign restart = dump | full_load;

  // Without a sample the entry's gate stays closed, so only the data sign
  // needs a hold term.
  always_comb begin
    next.carr_phase = carr_sum;
    next.carr_step  = carr_step_used;
    next.code_phase = code_sum[31:0];
    next.code_step  = code_step_used;
    next.chip       = chip_next;
    next.g2         = g2_next;
    next.g1         = g1_next;
    if (full_load) begin
      next.data_sign = shadow[slot].data_sign;
    end else if (dump) begin
      next.data_sign = prompt_negative;
    end else begin
      next.data_sign = current.data_sign;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel entries
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < SLOTS; c++) begin : g_entry
    logic     write_entry;
    logic     clk_entry;
    channel_t value;

    assign write_entry = sample_valid && slot == 2'(c);

    clock_gate u_cg_entry (
      .clk_in      (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) value <= '0;
      else        value <= next;
    end

    assign entry[c] = value;
  end

  // S1 view of the channel that left S0 at the last lane clock edge, as a
  // small register so that no slot select lies ahead of the wipe-off and the
  // binning. A cycle without a sample shows the channel unchanged.
  logic [3:0] view_carrier;
  logic [3:0] view_fraction;
  logic [4:0] view_window;
  logic       view_sign;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      view_carrier  <= '0;
      view_fraction <= '0;
      view_window   <= '0;
      view_sign     <= 1'b0;
    end else if (sample_valid) begin
      view_carrier  <= next.carr_phase[31:28];
      view_fraction <= next.code_phase[31:28];
      view_window   <= next.g1[9:5] ^ next.g2[9:5];
      view_sign     <= next.data_sign;
    end else begin
      view_carrier  <= current.carr_phase[31:28];
      view_fraction <= current.code_phase[31:28];
      view_window   <= current.g1[9:5] ^ current.g2[9:5];
      view_sign     <= current.data_sign;
    end
  end

  // NOW read values of the channel of the engine's slot counter, complete up
  // to its last sample
  assign now_carr_phase = upcoming.carr_phase;
  assign now_code_phase = upcoming.code_phase;
  assign now_code_state = {1'b0, upcoming.data_sign, upcoming.chip, upcoming.g2, upcoming.g1};

  assign carrier_index = view_carrier;
  assign code_fraction = view_fraction;
  assign chip_window   = view_window;
  assign data_sign     = view_sign;

endmodule
