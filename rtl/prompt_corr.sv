// ---------------------------------------------------------------------------
// prompt_corr.sv : prompt sums, epoch dumps and dump select
// ---------------------------------------------------------------------------
module prompt_corr
  import sqm_cfg_pkg::*;
(
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               clk_en,
  input  logic               scan_en,
  input  logic               rst_n,

  input  logic [1:0]         slot,
  input  logic               dump,
  input  logic               restart,
  output logic               prompt_negative,

  input  logic signed [11:0] contribution_i,
  input  logic signed [11:0] contribution_q,

  input  logic [1:0]         dump_sel,
  output logic [SLOTS-1:0]   dump_pulse,
  output logic [31:0]        dump_i,
  output logic [31:0]        dump_q
);

  // ---------------------------------------------------------------------------
  // Epoch events
  // ---------------------------------------------------------------------------

  // The dump copy and the restart are applied in S1 and S2, to keep the wide
  // fan-out of the S0 wrap decision off the NCO carry path.
  logic       dump_late;
  logic [1:0] dump_slot;
  logic       restart_s1;
  logic       restart_s2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_late  <= 1'b0;
      dump_slot  <= '0;
      restart_s1 <= 1'b0;
      restart_s2 <= 1'b0;
    end else begin
      dump_late  <= dump;
      dump_slot  <= slot;
      restart_s1 <= restart;
      restart_s2 <= restart_s1;
    end
  end

  // ---------------------------------------------------------------------------
  // Prompt sums
  // ---------------------------------------------------------------------------

  // Each channel's sums stay in place and are clocked only in its S2 cycle,
  // two slots behind the lane's S0 slot. S1 reads the sums before the sample
  // and S2 restarts or adds, before the channel returns to S0.
  logic [31:0] sum_i [SLOTS];
  logic [31:0] sum_q [SLOTS];
  logic [1:0]  add_slot;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [31:0] total_i;
  logic [31:0] total_q;

  assign add_slot = slot + 2'd2;
  assign base_i   = restart_s2 ? '0 : sum_i[add_slot];
  assign base_q   = restart_s2 ? '0 : sum_q[add_slot];
  assign total_i  = base_i + 32'(contribution_i);
  assign total_q  = base_q + 32'(contribution_q);

  for (genvar c = 0; c < SLOTS; c++) begin : g_sum
    logic        write_sum;
    logic        clk_sum;
    logic [31:0] value_i;
    logic [31:0] value_q;

    assign write_sum = clk_en && add_slot == 2'(c);

    clock_gate u_cg_sum (
      .clk_in      (clk),
      .enable      (write_sum),
      .test_enable (scan_en),
      .clk_out     (clk_sum)
    );

    always_ff @(posedge clk_sum or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= total_i;
        value_q <= total_q;
      end
    end

    assign sum_i[c] = value_i;
    assign sum_q[c] = value_q;
  end

  assign prompt_negative = sum_i[slot][31];

  // ---------------------------------------------------------------------------
  // Dump registers
  // ---------------------------------------------------------------------------

  // The S1 slot is the dump slot, so a dump copies that channel's own sums.
  logic [31:0]      held_i [SLOTS];
  logic [31:0]      held_q [SLOTS];
  logic [SLOTS-1:0] dump_select;

  always_comb begin
    dump_select            = '0;
    dump_select[dump_slot] = dump_late;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pulse <= '0;
    end else begin
      dump_pulse <= dump_select;
    end
  end

  for (genvar c = 0; c < SLOTS; c++) begin : g_held
    logic        write_held;
    logic        clk_held;
    logic [31:0] value_i;
    logic [31:0] value_q;

    assign write_held = clk_en && dump_select[c];

    clock_gate u_cg_held (
      .clk_in      (clk),
      .enable      (write_held),
      .test_enable (scan_en),
      .clk_out     (clk_held)
    );

    always_ff @(posedge clk_held or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= sum_i[c];
        value_q <= sum_q[c];
      end
    end

    assign held_i[c] = value_i;
    assign held_q[c] = value_q;
  end

  assign dump_i = held_i[dump_sel];
  assign dump_q = held_q[dump_sel];

endmodule
