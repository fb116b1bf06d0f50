// ---------------------------------------------------------------------------
// sqm_chip.sv : pad ring, scan output multiplexers and core
// ---------------------------------------------------------------------------
module sqm_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch,
  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output wire         ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adc_clk,
  // Bits that reach only an inout pad pin are reported unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rd_clk,
  output wire         rd_valid,
  output wire         rd_first,
  output wire  [15:0] rd_data
);

  logic        clk_core;
  logic        rst_n_core;
  logic        epoch_core;
  logic        ring_clk_core;
  logic        ring_din_core;
  logic        ring_load_core;
  logic        ring_dout_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        adc_clk_core;
  logic [7:0]  adc_i_core;
  logic [7:0]  adc_q_core;
  logic        rd_clk_core;
  logic        rd_valid_core;
  logic        rd_first_core;
  logic [15:0] rd_data_core;
  logic [15:0] rd_data_pad;
  logic [7:0]  scan_out;

  // The pad models declare their supply pins as ports. They stay open in the
  // netlist and the flow joins them to the pad ring supplies. The models also
  // declare every pad pin inout, which a chip input port can drive but the
  // linter reports as an assignment to an input.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // -------------------------------------------------------------------------
  // South pads
  // -------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_epoch (
    .pad (epoch),
    .p2c (epoch_core)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad (ring_din),
    .p2c (ring_din_core)
  );

  sg13g2_IOPadIn u_pad_ring_load (
    .pad (ring_load),
    .p2c (ring_load_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout (
    .pad (ring_dout),
    .c2p (ring_dout_core)
  );

  // -------------------------------------------------------------------------
  // West pads
  // -------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_i_0 (
    .pad (adc_i[0]),
    .p2c (adc_i_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_i_1 (
    .pad (adc_i[1]),
    .p2c (adc_i_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_i_2 (
    .pad (adc_i[2]),
    .p2c (adc_i_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_i_3 (
    .pad (adc_i[3]),
    .p2c (adc_i_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_i_4 (
    .pad (adc_i[4]),
    .p2c (adc_i_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_i_5 (
    .pad (adc_i[5]),
    .p2c (adc_i_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_i_6 (
    .pad (adc_i[6]),
    .p2c (adc_i_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_i_7 (
    .pad (adc_i[7]),
    .p2c (adc_i_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_q_0 (
    .pad (adc_q[0]),
    .p2c (adc_q_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_q_1 (
    .pad (adc_q[1]),
    .p2c (adc_q_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_q_2 (
    .pad (adc_q[2]),
    .p2c (adc_q_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_q_3 (
    .pad (adc_q[3]),
    .p2c (adc_q_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_q_4 (
    .pad (adc_q[4]),
    .p2c (adc_q_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_q_5 (
    .pad (adc_q[5]),
    .p2c (adc_q_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_q_6 (
    .pad (adc_q[6]),
    .p2c (adc_q_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_q_7 (
    .pad (adc_q[7]),
    .p2c (adc_q_core[7])
  );

  // -------------------------------------------------------------------------
  // East pads
  // -------------------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_rd_clk (
    .pad (rd_clk),
    .c2p (rd_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_rd_valid (
    .pad (rd_valid),
    .c2p (rd_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_rd_first (
    .pad (rd_first),
    .c2p (rd_first_core)
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_0 (
    .pad (rd_data[0]),
    .c2p (rd_data_pad[0])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_1 (
    .pad (rd_data[1]),
    .c2p (rd_data_pad[1])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_2 (
    .pad (rd_data[2]),
    .c2p (rd_data_pad[2])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_3 (
    .pad (rd_data[3]),
    .c2p (rd_data_pad[3])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_4 (
    .pad (rd_data[4]),
    .c2p (rd_data_pad[4])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_5 (
    .pad (rd_data[5]),
    .c2p (rd_data_pad[5])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_6 (
    .pad (rd_data[6]),
    .c2p (rd_data_pad[6])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_7 (
    .pad (rd_data[7]),
    .c2p (rd_data_pad[7])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_8 (
    .pad (rd_data[8]),
    .c2p (rd_data_pad[8])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_9 (
    .pad (rd_data[9]),
    .c2p (rd_data_pad[9])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_10 (
    .pad (rd_data[10]),
    .c2p (rd_data_pad[10])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_11 (
    .pad (rd_data[11]),
    .c2p (rd_data_pad[11])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_12 (
    .pad (rd_data[12]),
    .c2p (rd_data_pad[12])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_13 (
    .pad (rd_data[13]),
    .c2p (rd_data_pad[13])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_14 (
    .pad (rd_data[14]),
    .c2p (rd_data_pad[14])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_15 (
    .pad (rd_data[15]),
    .c2p (rd_data_pad[15])
  );

  // -------------------------------------------------------------------------
  // Supply pads
  // -------------------------------------------------------------------------
  // West
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_w0 ();

  // East
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e1 ();

  // South
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s0 ();

  // North
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_n1 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // -------------------------------------------------------------------------
  // Scan outputs on the readout pads
  // -------------------------------------------------------------------------
  test_mux u_test_mux_0 (
    .func_in   (rd_data_core[0]),
    .test_in   (scan_out[0]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[0])
  );

  test_mux u_test_mux_1 (
    .func_in   (rd_data_core[1]),
    .test_in   (scan_out[1]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[1])
  );

  test_mux u_test_mux_2 (
    .func_in   (rd_data_core[2]),
    .test_in   (scan_out[2]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[2])
  );

  test_mux u_test_mux_3 (
    .func_in   (rd_data_core[3]),
    .test_in   (scan_out[3]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[3])
  );

  test_mux u_test_mux_4 (
    .func_in   (rd_data_core[4]),
    .test_in   (scan_out[4]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[4])
  );

  test_mux u_test_mux_5 (
    .func_in   (rd_data_core[5]),
    .test_in   (scan_out[5]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[5])
  );

  test_mux u_test_mux_6 (
    .func_in   (rd_data_core[6]),
    .test_in   (scan_out[6]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[6])
  );

  test_mux u_test_mux_7 (
    .func_in   (rd_data_core[7]),
    .test_in   (scan_out[7]),
    .test_mode (test_mode_core),
    .out       (rd_data_pad[7])
  );

  assign rd_data_pad[15:8] = rd_data_core[15:8];

  // -------------------------------------------------------------------------
  // Core
  // -------------------------------------------------------------------------
  sqm_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .epoch     (epoch_core),
    .ring_clk  (ring_clk_core),
    .ring_din  (ring_din_core),
    .ring_load (ring_load_core),
    .ring_dout (ring_dout_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .adc_clk   (adc_clk_core),
    .adc_i     (adc_i_core),
    .adc_q     (adc_q_core),
    .rd_clk    (rd_clk_core),
    .rd_valid  (rd_valid_core),
    .rd_first  (rd_first_core),
    .rd_data   (rd_data_core),
    .scan_out  (scan_out)
  );

endmodule
