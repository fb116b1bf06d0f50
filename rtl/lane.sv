// ---------------------------------------------------------------------------
// lane.sv : histogram lane, four channels and two SRAMs
// ---------------------------------------------------------------------------
module lane
  import sqm_cfg_pkg::*;
#(
  // The lane logic is the same for every k, so LANE only tells instances apart.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        ram_rst_n,
  input  logic        scan_en,
  input  logic        lane_clk_en,

  input  logic [1:0]  slot,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [1:0]  smp_tag,
  input  logic        smp_mark,
  input  logic [1:0]  smp_offset,
  input  logic        smp_accum,

  input  logic        sh_we,
  input  logic [1:0]  sh_ch,
  input  logic [2:0]  sh_sel,
  input  logic [31:0] sh_wdata,

  input  logic [3:0]  load_now,
  input  logic [3:0]  load_steps,
  input  logic [3:0]  load_epoch_arm,
  input  logic [3:0]  load_cancel,

  input  logic        ext_en,
  input  logic        ext_rd_en,
  input  logic [8:0]  ext_rd_addr,
  input  logic        ext_wr_en,
  input  logic [8:0]  ext_wr_addr,

  input  logic [1:0]  dump_sel,

  output logic [31:0] now_carr_phase,
  output logic [31:0] now_code_phase,
  output logic [31:0] now_code_state,

  output logic [31:0] sh_rdata,

  output logic [3:0]  armed,
  output logic        busy,

  output logic [31:0] gather_i,
  output logic [31:0] gather_q,
  output logic        gather_valid,

  output logic [3:0]  dump_pulse,
  output logic [31:0] dump_i,
  output logic [31:0] dump_q,

  output logic [3:0]  sat_pulse
);

  // ---------------------------------------------------------------------------
  // Lane clock
  // ---------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_cg (
    .clk_in      (clk),
    .enable      (lane_clk_en),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // Every control input is registered at the lane border, so the lane runs one
  // cycle behind the slot counter. The NCO adders then start from local flops
  // instead of wires from the controller. Only the operand registers of the
  // channel state take smp_tag, smp_mark and smp_offset directly, and the
  // lane's copy of the slot counter, a cycle ahead.
  // The stage runs on clk because shadow writes and load requests must never
  // be lost to a closed gate. The cancel mask bypasses the stage and reaches
  // the request flags, which also run on clk, in its own cycle.
  logic              in_valid;
  logic [1:0]        in_slot;
  logic [7:0]        in_i;
  logic [7:0]        in_q;
  logic              in_mark;
  logic              in_accum;
  logic [3:0]        in_load_now;
  logic [3:0]        in_load_steps;
  logic [3:0]        in_load_epoch_arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid          <= 1'b0;
      in_slot           <= '0;
      in_i              <= '0;
      in_q              <= '0;
      in_mark           <= 1'b0;
      in_accum          <= 1'b0;
      in_load_now       <= '0;
      in_load_steps     <= '0;
      in_load_epoch_arm <= '0;
    end else begin
      in_valid          <= smp_valid;
      in_slot           <= slot;
      in_i              <= smp_i;
      in_q              <= smp_q;
      in_mark           <= smp_mark;
      in_accum          <= smp_accum;
      in_load_now       <= load_now;
      in_load_steps     <= load_steps;
      in_load_epoch_arm <= load_epoch_arm;
    end
  end

  // Shadow writes are accepted during an engine reset, so their stage is
  // reset by cfg_rst_n alone, like the shadows.
  logic              in_sh_we;
  logic [1:0]        in_sh_ch;
  logic [2:0]        in_sh_sel;
  logic [31:0]       in_sh_wdata;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      in_sh_we          <= 1'b0;
      in_sh_ch          <= '0;
      in_sh_sel         <= '0;
    end else begin
      in_sh_we          <= sh_we;
      in_sh_ch          <= sh_ch;
      in_sh_sel         <= sh_sel;
    end
  end

  // The write data is read only with in_sh_we, so it is taken only then.
  // The channel and field also select the read-back and run every cycle.
  logic wdata_clk;

  clock_gate u_gate_wdata (
    .clk_in      (clk),
    .enable      (sh_we),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      in_sh_wdata <= '0;
    end else begin
      in_sh_wdata <= sh_wdata;
    end
  end

  // The lane's own copy of the slot counter, on the same reset, selects the
  // next channel's entry and shadow, so the engine's counter drives no wide
  // multiplexers across the core.
  logic [1:0] ahead_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_slot <= '0;
    end else begin
      ahead_slot <= ahead_slot + 1'b1;
    end
  end

  // A sample is taken only on a cycle whose closing edge passes the gate, so
  // the request flags on clk stay in step with the rotation.
  logic sample_valid;

  assign sample_valid = in_valid & lane_clk_en;

  // ---------------------------------------------------------------------------
  // S0 channel state
  // ---------------------------------------------------------------------------

  logic       load_pending;
  logic       prompt_negative;
  logic       dump;
  logic       restart;
  logic [3:0] carrier_index;
  logic [3:0] code_fraction;
  logic [4:0] chip_window;
  logic       data_sign;

  channel_state u_state (
    .clk             (clk),
    .gated_clk       (lane_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .slot            (in_slot),
    .next_slot       (ahead_slot),
    .sample_valid    (sample_valid),
    .sample_mark     (in_mark),
    .next_tag        (smp_tag),
    .next_mark       (smp_mark),
    .next_offset     (smp_offset),
    .sh_we           (in_sh_we),
    .sh_ch           (in_sh_ch),
    .sh_sel          (in_sh_sel),
    .sh_wdata        (in_sh_wdata),
    .sh_rdata        (sh_rdata),
    .load_now        (in_load_now),
    .load_steps      (in_load_steps),
    .load_epoch_arm  (in_load_epoch_arm),
    .load_cancel     (load_cancel),
    .armed           (armed),
    .load_pending    (load_pending),
    .prompt_negative (prompt_negative),
    .dump            (dump),
    .restart         (restart),
    .now_carr_phase  (now_carr_phase),
    .now_code_phase  (now_code_phase),
    .now_code_state  (now_code_state),
    .carrier_index   (carrier_index),
    .code_fraction   (code_fraction),
    .chip_window     (chip_window),
    .data_sign       (data_sign)
  );

  // ---------------------------------------------------------------------------
  // S1 sample stage
  // ---------------------------------------------------------------------------

  logic              s1_valid;
  logic              s1_accum;
  logic [1:0]        s1_slot;
  logic signed [7:0] s1_i;
  logic signed [7:0] s1_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_accum <= 1'b0;
      s1_slot  <= '0;
      s1_i     <= '0;
      s1_q     <= '0;
    end else begin
      s1_valid <= sample_valid;
      s1_accum <= in_accum;
      s1_slot  <= in_slot;
      s1_i     <= in_i;
      s1_q     <= in_q;
    end
  end

  // Wipe-off and binning
  logic signed [11:0] wiped_i;
  logic signed [11:0] wiped_q;
  logic               hit;
  logic [1:0]         transition_type;
  logic [5:0]         bin;
  logic               transition_chip;

  wipeoff u_wipeoff (
    .sample_i (s1_i),
    .sample_q (s1_q),
    .phase    (carrier_index),
    .wiped_i  (wiped_i),
    .wiped_q  (wiped_q)
  );

  bin_classify u_bin (
    .chip_window     (chip_window),
    .fraction        (code_fraction),
    .hit             (hit),
    .transition_type (transition_type),
    .bin             (bin),
    .transition_chip (transition_chip)
  );

  // Word address slot*120 + type*40 + bin
  logic [HIST_ADDR_W-1:0] word_base;
  logic [HIST_ADDR_W-1:0] word_addr;

  always_comb begin
    case ({s1_slot, transition_type})
      4'b00_00: word_base = 9'd0;
      4'b00_01: word_base = 9'd40;
      4'b00_10: word_base = 9'd80;
      4'b01_00: word_base = 9'd120;
      4'b01_01: word_base = 9'd160;
      4'b01_10: word_base = 9'd200;
      4'b10_00: word_base = 9'd240;
      4'b10_01: word_base = 9'd280;
      4'b10_10: word_base = 9'd320;
      4'b11_00: word_base = 9'd360;
      4'b11_01: word_base = 9'd400;
      4'b11_10: word_base = 9'd440;
      default:  word_base = 9'd0;
    endcase
  end

  assign word_addr = word_base + {3'b000, bin};

  // Isolated chips add with the sign of their own chip value
  localparam logic [1:0] TYPE_ISO = 2'd2;

  logic hist_negate;

  assign hist_negate = data_sign ^ ((transition_type == TYPE_ISO) & transition_chip);

  // Prompt contribution, signed by the current chip
  logic signed [11:0] prompt_i;
  logic signed [11:0] prompt_q;

  always_comb begin
    prompt_i = '0;
    prompt_q = '0;
    if (s1_valid) begin
      prompt_i = chip_window[2] ? -wiped_i : wiped_i;
      prompt_q = chip_window[2] ? -wiped_q : wiped_q;
    end
  end

  // ---------------------------------------------------------------------------
  // S2 request stage
  // ---------------------------------------------------------------------------

  logic                   s2_update;
  logic [HIST_ADDR_W-1:0] s2_addr;
  logic [1:0]             s2_slot;
  logic                   s2_hist_negate;
  logic signed [11:0]     s2_wiped_i;
  logic signed [11:0]     s2_wiped_q;
  logic signed [11:0]     s2_prompt_i;
  logic signed [11:0]     s2_prompt_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_update        <= 1'b0;
      s2_addr          <= '0;
      s2_slot          <= '0;
      s2_hist_negate   <= 1'b0;
      s2_wiped_i       <= '0;
      s2_wiped_q       <= '0;
      s2_prompt_i      <= '0;
      s2_prompt_q      <= '0;
    end else begin
      s2_update        <= s1_valid & s1_accum & hit;
      s2_addr          <= word_addr;
      s2_slot          <= s1_slot;
      s2_hist_negate   <= hist_negate;
      s2_wiped_i       <= wiped_i;
      s2_wiped_q       <= wiped_q;
      s2_prompt_i      <= prompt_i;
      s2_prompt_q      <= prompt_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Prompt correlators
  // ---------------------------------------------------------------------------

  prompt_corr u_prompt (
    .clk             (clk),
    .gated_clk       (lane_clk),
    .clk_en          (lane_clk_en),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .slot            (in_slot),
    .dump            (dump),
    .restart         (restart),
    .prompt_negative (prompt_negative),
    .contribution_i  (s2_prompt_i),
    .contribution_q  (s2_prompt_q),
    .dump_sel        (dump_sel),
    .dump_pulse      (dump_pulse),
    .dump_i          (dump_i),
    .dump_q          (dump_q)
  );

  // ---------------------------------------------------------------------------
  // Histogram memories
  // ---------------------------------------------------------------------------

  logic                   rd_en;
  logic [HIST_ADDR_W-1:0] rd_addr;
  logic [31:0]            rd_data_i;
  logic [31:0]            rd_data_q;
  logic                   wr_en;
  logic [HIST_ADDR_W-1:0] wr_addr;
  logic [31:0]            wr_data_i;
  logic [31:0]            wr_data_q;
  logic                   in_flight;

  hist_update u_hist (
    .clk           (clk),
    .gated_clk     (lane_clk),
    .rst_n         (rst_n),
    .ram_rst_n     (ram_rst_n),
    .scan_en       (scan_en),
    .update        (s2_update),
    .update_addr   (s2_addr),
    .update_slot   (s2_slot),
    .update_negate (s2_hist_negate),
    .wiped_i       (s2_wiped_i),
    .wiped_q       (s2_wiped_q),
    .ext_en        (ext_en),
    .ext_rd_en     (ext_rd_en),
    .ext_rd_addr   (ext_rd_addr),
    .ext_wr_en     (ext_wr_en),
    .ext_wr_addr   (ext_wr_addr),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data_i     (wr_data_i),
    .wr_data_q     (wr_data_q),
    .gather_i      (gather_i),
    .gather_q      (gather_q),
    .gather_valid  (gather_valid),
    .sat_pulse     (sat_pulse),
    .in_flight     (in_flight)
  );

  hist_ram u_ram_i (
    .clk     (lane_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_i),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data_i)
  );

  hist_ram u_ram_q (
    .clk     (lane_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_q),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data_q)
  );

  // Accumulate writes in flight and pending loads
  assign busy = |{in_load_now,
                  in_load_steps,
                  load_pending,
                  in_valid & in_accum,
                  s1_valid & s1_accum,
                  s2_update,
                  in_flight};

endmodule
