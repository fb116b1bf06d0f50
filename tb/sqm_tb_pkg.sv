// ---------------------------------------------------------------------------
// sqm_tb_pkg.sv : testbench constants and ring word helpers
// ---------------------------------------------------------------------------
package sqm_tb_pkg;

  import sqm_regs_pkg::*;

  // Sizes
  localparam int NUM_CH        = int'(ID_RESET[7:0]);
  localparam int CHAIN_MAX     = 5;
  localparam int STREAM_MAX    = 16384;
  localparam int SCRIPT_MAX    = 2048;
  localparam int FRAME_MAX     = 6;
  localparam int FRAME_STRIDE  = 4096;
  localparam int BLOCK_STRIDE  = 128;
  localparam int HEADER_SLOT   = 127;
  localparam int DUMP_MAX      = 512;
  localparam int CAND_MAX      = 2048;
  localparam int LOG_MAX       = 1024;
  localparam int HIST_WORDS    = 120;
  localparam int BLOCK_LENGTH  = 481;
  localparam int DUMP_LENGTH   = 5;

  // Ring timing
  localparam int LOAD_CYCLES   = 6;
  // rst_n minimum of the specification, two ring_clk periods
  localparam int RST_MIN_NS    = 200;

  // Ring commands
  localparam logic [3:0] OP_RAW_NOOP = 4'h5;

  function automatic logic [47:0] ring_read_word(input logic [11:0] address);
    return {OP_READ, address, 32'h0};
  endfunction

  function automatic logic [47:0] ring_write_word(input logic [11:0] address, input logic [31:0] data);
    return {OP_WRITE, address, data};
  endfunction

  function automatic logic [47:0] ring_response(input logic [3:0] status, input logic [11:0] address,
                                                input logic [31:0] data);
    return {status, address, data};
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input logic [3:0] offset);
    return ADDR_CH_BASE + 12'(CH_STRIDE * channel) + 12'(offset);
  endfunction

  // Neighbour chip behaviour
  // The modelled neighbours know ID and SCRATCH only, as a reduced chip on the same chain.
  localparam logic [31:0] NEIGHBOUR_ID = 32'h534D_0110;

  function automatic logic [47:0] neighbour_answer(input logic [47:0] command, input logic first_command,
                                                   inout logic [31:0] scratch);
    logic [3:0]  op;
    logic [11:0] address;
    op      = command[47:44];
    address = command[43:32];
    if (first_command)
      return {STATUS_NOT_EXECUTED, address, 32'h0};
    if (op == OP_READ) begin
      if (address == ADDR_ID)
        return {STATUS_DONE, address, NEIGHBOUR_ID};
      if (address == ADDR_SCRATCH)
        return {STATUS_DONE, address, scratch};
      return {STATUS_UNMAPPED, address, 32'h0};
    end
    if (op == OP_WRITE) begin
      if (address == ADDR_SCRATCH) begin
        scratch = command[31:0];
        return {STATUS_DONE, address, 32'h0};
      end
      if (address == ADDR_ID)
        return {STATUS_DONE, address, 32'h0};
      return {STATUS_UNMAPPED, address, 32'h0};
    end
    return {STATUS_NOOP, 44'h0};
  endfunction

  // Clock gate probes
  // Units 0 to 4 are the lanes, unit 7 the readout transmitter. A probe
  // counts the gated edges of its cell, and the testbench reads the counts.
  localparam int GATE_UNITS   = 8;
  localparam int GATE_READOUT = 7;

  int gate_probes[GATE_UNITS] = '{default: 0};
  int gate_pulses[GATE_UNITS] = '{default: 0};

  function automatic int gate_unit(input string path);
    byte digit;
    for (int index = 0; index + 11 < path.len(); index++) begin
      digit = path.getc(index + 6);
      if (path.substr(index, index + 5) == "u_lane" && digit >= "0" && digit <= "9"
          && path.substr(index + 8, index + 11) == "u_cg")
        return digit - "0";
      if (path.substr(index, index + 11) == "u_readout_tx")
        return GATE_READOUT;
    end
    return -1;
  endfunction

  // Packet headers
  localparam logic [1:0] KIND_DUMP = 2'b01;
  localparam logic [1:0] KIND_HIST = 2'b10;

  function automatic int packet_length(input logic [15:0] header);
    case (header[15:14])
      KIND_DUMP: return DUMP_LENGTH;
      KIND_HIST: return BLOCK_LENGTH;
      default:   return 0;
    endcase
  endfunction

endpackage
