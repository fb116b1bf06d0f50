# ---------------------------------------------------------------------------
# report.tcl : timing of one checkpoint at one corner and mode
# ---------------------------------------------------------------------------
# Each corner is timed in a session of its own, since a generated clock's
# latency mixes the corners when several are loaded.
source [file dirname [info script]]/common.tcl

set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set wires  $::env(REPORT_WIRES)

load_corner_checkpoint $stage [list $corner]
if {$mode eq "func"} {
  set ::clock_tree_built 1
  read_constraints
} else {
  read_sdc $::env(SDC_SHIFT)
}
set_propagated_clock [all_clocks]
set_wire_parasitics

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
switch $wires {
  placement {
    estimate_parasitics -placement
  }
  routes {
    set_layer_adjustments
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    extract_for_timing $rcx_rules
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set name    ${stage}_${mode}_${corner}
set summary [open $reports/$name.txt w]
puts $summary [format "%-28s %s" "checkpoint" $stage]
puts $summary [format "%-28s %s" "mode" $mode]
puts $summary [format "%-28s %s" "corner" $corner]
puts $summary [format "%-28s %s" "wires" $wires]
puts $summary [format "%-28s %10.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "hold WNS"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %10.3f ns" "hold TNS"  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
set paths $reports/$name.paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $paths
report_clock_skew -digits 3 >> $paths
report_clock_latency -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

if {$mode eq "func"} {
  # SRAM read to capture
  report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] \
    -format full_clock_expanded -digits 3 >> $paths
  with_output_to_variable sram_read {
    report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] -format end -digits 3
  }

  # Readout bus against the forwarded rd_clk
  set readout [get_ports {rd_data[*] rd_valid rd_first}]
  report_checks -path_delay min -to $readout -format full_clock_expanded -digits 3 >> $paths
  with_output_to_variable readout_hold {
    report_checks -path_delay min -to $readout -format end -digits 3
  }
  with_output_to_variable readout_setup {
    report_checks -path_delay max -to $readout -format end -digits 3
  }

  # Readout registers behind the rd_clk pin of the divider
  set launch 1e9
  foreach pin [get_pins $readout_registers/CLK] {
    set launch [expr {min($launch, [get_property $pin arrival_min_rise])}]
  }
  set lag [expr {$launch - [get_property [get_pins $rd_clk_source] arrival_min_rise]}]

  set summary [open $reports/$name.txt a]
  puts $summary [format "%-28s %10.3f ns" "readout launch after rd_clk" $lag]
  puts $summary "SRAM read to capture:"
  puts $summary $sram_read
  puts $summary "Readout bus, hold against rd_clk:"
  puts $summary $readout_hold
  puts $summary "Readout bus, setup against rd_clk:"
  puts $summary $readout_setup
  close $summary
}
