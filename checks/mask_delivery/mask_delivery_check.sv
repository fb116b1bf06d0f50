// ---------------------------------------------------------------------------
// mask_delivery_check.sv : register file driven for the mask proof
// ---------------------------------------------------------------------------
module mask_delivery_check
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  // Global clock of the formal model, toggled in every solver step
  (* gclk *)
  input  logic                       clk,

  input  logic                       rst_n,
  input  logic                       engine_rst_n,

  input  logic [RING_FRAME_BITS-1:0] ring_command,
  input  logic                       ring_request,
  input  logic                       ring_load,
  input  logic                       ring_holding,

  input  logic [2:0]                 engine_state,
  input  logic                       clear_done,
  input  logic [31:0]                drop_count,
  input  logic [31:0]                sample_count,
  input  logic [31:0]                frame_count,
  input  logic [NUM_CH-1:0]          dump_pending,
  input  logic [NUM_CH-1:0]          armed,
  input  logic                       lane_clk_en,
  input  logic [NUM_LANES-1:0][31:0] now_carr_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_phase,
  input  logic [NUM_LANES-1:0][31:0] now_code_state,
  input  logic [NUM_LANES-1:0][31:0] sh_rdata
);

  // ---------------------------------------------------------------------------
  // Clock, reset and slot counter
  // ---------------------------------------------------------------------------

  logic       started = 1'b0;
  logic [1:0] slot;

  // Engine reset is asserted up to the first clk edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!engine_rst_n);
    end
  end

  // Slot counter as in engine_ctrl, cleared by the same engine reset
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [RING_FRAME_BITS-1:0] ring_response;
  logic                       ring_acknowledge;
  logic                       run;
  logic                       dump_en;
  logic [31:0]                int_len;
  logic                       engine_reset;
  logic                       sample_reset;
  logic                       lane_request;
  logic [NUM_LANES-1:0]       sh_we;
  logic [1:0]                 sh_ch;
  logic [2:0]                 sh_sel;
  logic [31:0]                sh_wdata;
  logic [NUM_CH-1:0]          load_now;
  logic [NUM_CH-1:0]          load_steps;
  logic [NUM_CH-1:0]          load_epoch_arm;
  logic [NUM_CH-1:0]          load_cancel;

  reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .engine_rst_n     (engine_rst_n),
    .scan_en          (1'b0),
    .ring_command     (ring_command),
    .ring_request     (ring_request),
    .ring_load        (ring_load),
    .ring_holding     (ring_holding),
    .ring_response    (ring_response),
    .ring_acknowledge (ring_acknowledge),
    .run              (run),
    .dump_en          (dump_en),
    .int_len          (int_len),
    .engine_reset     (engine_reset),
    .sample_reset     (sample_reset),
    .engine_state     (engine_state),
    .clear_done       (clear_done),
    .drop_count       (drop_count),
    .sample_count     (sample_count),
    .frame_count      (frame_count),
    .dump_pending     (dump_pending),
    .armed            (armed),
    .slot             (slot),
    .lane_clk_en      (lane_clk_en),
    .lane_request     (lane_request),
    .now_carr_phase   (now_carr_phase),
    .now_code_phase   (now_code_phase),
    .now_code_state   (now_code_state),
    .sh_we            (sh_we),
    .sh_ch            (sh_ch),
    .sh_sel           (sh_sel),
    .sh_wdata         (sh_wdata),
    .sh_rdata         (sh_rdata),
    .load_now         (load_now),
    .load_steps       (load_steps),
    .load_epoch_arm   (load_epoch_arm),
    .load_cancel      (load_cancel)
  );

endmodule

// The claims read the write decode inside the register file
bind reg_file mask_delivery_claims u_claims (
  .clk            (clk),
  .engine_rst_n   (engine_rst_n),
  .slot           (slot),
  .global_write   (global_write),
  .decoded_index  (decoded_index),
  .command_data   (command_data),
  .load_now       (load_now),
  .load_steps     (load_steps),
  .load_epoch_arm (load_epoch_arm)
);
