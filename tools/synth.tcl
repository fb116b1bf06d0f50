# ---------------------------------------------------------------------------
# synth.tcl : synthesis of sqm_chip at the slow corner
# ---------------------------------------------------------------------------
# Arguments: output folder, constraints, then the RTL files in order
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram      RM_IHPSG13_2P_512x32_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells first, since they set the units; the SRAM comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads would serve as buffers, scan flops come from the flow's swap, and
# clock gates, latches, delay and antenna cells are placed by hand or later.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlh* sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_decap* sg13g2_fill*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their names and polarity so that equivalence and sign-off
# can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top sqm_chip {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock structure, pads and synchronizers stay as written. Without this the
# reset bypass of a reset synchronizer is merged into an AND with the raw
# reset, which opens a timing path from the raw reset to every flop.
set_dont_touch [get_cells {
  u_pad_*
  u_test_mux_*
  u_core.u_div_rd
  u_core.u_mux_*
  u_core.u_rst_*
  u_core.*u_cg
  u_core.*u_sync*
}]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_checks -path_count 5 > $out_dir/reports/synth_timing.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
write_netlist $out_dir/1_synth.v
write_cell_counts -netlist $out_dir/1_synth.v -top sqm_chip \
  -macro_lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib $out_dir/reports/synth_counts.txt
