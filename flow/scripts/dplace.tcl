# ---------------------------------------------------------------------------
# dplace.tcl : legal placement of the stitched design
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_checkpoint 6_stitch
read_constraints

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "dplace: placement is not legal: $message"
}
global_connect
check_supply_pins dplace
check_macros dplace
check_constraints dplace

# Timing after legalization, clocks still ideal
estimate_parasitics -placement
set summary [open $reports/dplace_summary.txt w]
puts $summary [format "%-28s %12.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %12.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %12.3f ns" "hold WNS"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] \
  -format full_clock_expanded -digits 3 > $reports/dplace_sram_read.rpt

save_checkpoint 7_dplace
