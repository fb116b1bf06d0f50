// ---------------------------------------------------------------------------
// prompt_corr.sv : prompt sums, epoch dumps and dump select
// ---------------------------------------------------------------------------
module prompt_corr
  import sqm_cfg_pkg::*;
(
  input  logic               clk,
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

  always_ff @(posedge clk or negedge rst_n) begin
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
  // Rotating sums
  // ---------------------------------------------------------------------------

  // The sums rotate in step with the channel state. S1 finds the channel at
  // position 3 with the sums before this sample, and S2 restarts or adds on
  // the way from position 2 to position 1, before the channel returns to S0.
  logic [31:0] sum_i [SLOTS];
  logic [31:0] sum_q [SLOTS];
  logic [31:0] base_i;
  logic [31:0] base_q;
  assign base_i = restart_s2 ? '0 : sum_i[2];
  assign base_q = restart_s2 ? '0 : sum_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < SLOTS; p++) begin
        sum_i[p] <= '0;
        sum_q[p] <= '0;
      end
    end else begin
      sum_i[0] <= sum_i[1];
      sum_q[0] <= sum_q[1];
      sum_i[1] <= base_i + 32'(contribution_i);
      sum_q[1] <= base_q + 32'(contribution_q);
      sum_i[2] <= sum_i[3];
      sum_q[2] <= sum_q[3];
      sum_i[3] <= sum_i[0];
      sum_q[3] <= sum_q[0];
    end
  end

  assign prompt_negative = sum_i[0][31];

  // ---------------------------------------------------------------------------
  // Dump registers
  // ---------------------------------------------------------------------------

  logic [31:0]      held_i [SLOTS];
  logic [31:0]      held_q [SLOTS];
  logic [SLOTS-1:0] dump_select;

  always_comb begin
    dump_select            = '0;
    dump_select[dump_slot] = dump_late;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pulse <= '0;
      for (int c = 0; c < SLOTS; c++) begin
        held_i[c] <= '0;
        held_q[c] <= '0;
      end
    end else begin
      dump_pulse <= dump_select;
      for (int c = 0; c < SLOTS; c++) begin
        if (dump_select[c]) begin
          held_i[c] <= sum_i[SLOTS-1];
          held_q[c] <= sum_q[SLOTS-1];
        end
      end
    end
  end

  assign dump_i = held_i[dump_sel];
  assign dump_q = held_q[dump_sel];

endmodule
