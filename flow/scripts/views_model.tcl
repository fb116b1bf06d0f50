# ---------------------------------------------------------------------------
# views_model.tcl : Liberty timing model of the chip at one corner
# ---------------------------------------------------------------------------
# Each corner is written in a session of its own, since with several
# corners loaded the fast model takes the slow corner's clock tree delays.
source [file dirname [info script]]/common.tcl

set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
file mkdir $views/lib

set typ_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
switch -glob $corner {
  slow_* { set libs $slow_libs }
  typ_*  { set libs $typ_libs }
  fast_* { set libs $fast_libs }
  default { fail "views: no libraries for corner $corner" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $sram_lef
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$::env(VIEWS_STAGE).odb
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------
# The board's driving cell is left out, or the model would count it into every
# arc that starts at a clock port.
set ::clock_tree_built 1
foreach file $::env(VIEWS_SDC_func) {
  set kept [file join $work model_$corner.[file tail $file]]
  set source [open $file]
  set target [open $kept w]
  set dropping 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} { set dropping 1 }
    if {!$dropping} { puts $target $line }
    if {$dropping && ![string match {*\\} $line]} { set dropping 0 }
  }
  close $source
  close $target
  read_sdc $kept
}
set_propagated_clock [all_clocks]

puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name sqm_chip_$corner -cell_name sqm_chip $views/lib/sqm_chip_$corner.lib
