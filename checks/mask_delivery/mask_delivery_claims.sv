// ---------------------------------------------------------------------------
// mask_delivery_claims.sv : load mask delivery claims, bound into reg_file
// ---------------------------------------------------------------------------
module mask_delivery_claims
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
(
  input  logic              clk,
  input  logic              engine_rst_n,
  input  logic [1:0]        slot,
  input  logic              global_write,
  input  logic [3:0]        decoded_index,
  input  logic [31:0]       command_data,
  input  logic [NUM_CH-1:0] load_now,
  input  logic [NUM_CH-1:0] load_steps,
  input  logic [NUM_CH-1:0] load_epoch_arm
);

  // Mask kinds: 0 LOAD_NOW, 1 LOAD_STEPS, 2 LOAD_AT_EPOCH
  localparam int KINDS = 3;

  logic [KINDS-1:0][3:0]        kind_index;
  logic [KINDS-1:0][NUM_CH-1:0] written;
  logic [KINDS-1:0][NUM_CH-1:0] delivered;
  logic [KINDS-1:0][NUM_CH-1:0] pending;
  logic [KINDS-1:0][NUM_CH-1:0] expected;
  logic                         slot_two;

  assign kind_index[0] = ADDR_LOAD_NOW[3:0];
  assign kind_index[1] = ADDR_LOAD_STEPS[3:0];
  assign kind_index[2] = ADDR_LOAD_AT_EPOCH[3:0];

  assign delivered[0] = load_now;
  assign delivered[1] = load_steps;
  assign delivered[2] = load_epoch_arm;

  assign slot_two = (slot == 2'd2);

  // ---------------------------------------------------------------------------
  // Writes as they execute
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      written[kind] = '0;
      if (global_write && (decoded_index == kind_index[kind])) begin
        written[kind] = command_data[NUM_CH-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  // A bit written in cycle t is pending until the first slot-2 cycle d at or
  // after t, and the pulse is expected in cycle d + 1 alone. An engine reset
  // drops what is pending, as it clears the held masks.
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      pending  <= '0;
      expected <= '0;
    end else if (slot_two) begin
      pending  <= '0;
      expected <= pending | written;
    end else begin
      pending  <= pending | written;
      expected <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    always_comb begin
      no_pulse_without_write : assert ((delivered[kind] & ~expected[kind]) == '0);
      every_write_delivered  : assert ((expected[kind] & ~delivered[kind]) == '0);
    end

    // Reach checks
    always_comb begin
      write_in_slot_two : cover (slot_two && (written[kind] != '0));
      pulse_delivered   : cover (delivered[kind] != '0);
    end
  end

endmodule
