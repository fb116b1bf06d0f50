# ---------------------------------------------------------------------------
# unit_synth.tcl : synthesis of one unit for a mutant proof
# ---------------------------------------------------------------------------
# Arguments: top module, output folder, then the RTL files in order
set top       [lindex $argv 0]
set out_dir   [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram      RM_IHPSG13_2P_512x32_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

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

# Registers keep their names and polarity, as in the chip's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
