// ---------------------------------------------------------------------------
// ca_code_gen.sv : C/A code generator step and chip counter
// ---------------------------------------------------------------------------
module ca_code_gen (
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  input  logic [9:0] chip,
  input  logic       advance,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next,
  output logic [9:0] chip_next,
  output logic       epoch_wrap
);

  localparam logic [9:0] LAST_CHIP = 10'd1022;

  logic       last_chip;
  logic [9:0] g1_shifted;
  logic [9:0] g2_shifted;
  logic [9:0] chip_counted;

  // Shift registers, stage k in bit k-1
  assign g1_shifted   = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_shifted   = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

  // Chip index. An index of 1023, which only a load can set, wraps like 1022.
  assign last_chip    = (chip >= LAST_CHIP);
  assign chip_counted = last_chip ? '0 : chip + 10'd1;

  assign g1_next      = advance ? g1_shifted   : g1;
  assign g2_next      = advance ? g2_shifted   : g2;
  assign chip_next    = advance ? chip_counted : chip;
  assign epoch_wrap   = advance & last_chip;

endmodule
