// ---------------------------------------------------------------------------
// sqm_chip_tb.f : file list of the top-level testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
--timescale 1ns/1ps

// Kit models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

// Design
rtl/sqm_cfg_pkg.sv
rtl/sqm_regs_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_div2.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/test_mux.sv
rtl/hist_ram.sv
rtl/ca_code_gen.sv
rtl/channel_state.sv
rtl/wipeoff.sv
rtl/bin_classify.sv
rtl/hist_update.sv
rtl/prompt_corr.sv
rtl/lane.sv
rtl/sample_fifo.sv
rtl/sample_port.sv
rtl/engine_ctrl.sv
rtl/readout.sv
rtl/readout_tx.sv
rtl/ring_stage.sv
rtl/reg_file.sv
rtl/sqm_core.sv
rtl/sqm_chip.sv

// Testbench, with a probe on every clock gate for +gate_check
tb/sqm_tb_pkg.sv
tb/gate_probe.sv
tb/ring_neighbour.sv
tb/sqm_chip_tb.sv
