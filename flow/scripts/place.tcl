# ---------------------------------------------------------------------------
# place.tcl : timing-driven global placement and placed timing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_checkpoint 4_pdn
read_constraints
check_constraints place

# The shift-data tie is rewired by the stitch step, so it gets no buffers.
set_dont_touch [get_nets scan_tie_low]

# ---------------------------------------------------------------------------
# Readout region
# ---------------------------------------------------------------------------
# From the top of lane 3's halo to the notch, along the east core edge
set block [ord::get_db_block]
set core  [$block getCoreArea]
set lane3_top 0
dict for {side inst} [dict get [sram_instances] $lane_corner] {
  set lane3_top [expr {max($lane3_top, [[$inst getBBox] yMax] + [dbu $macro_halo])}]
}
lassign [notch_box] notch_x0 notch_y0
set region [odb::dbRegion_create $block readout]
odb::dbBox_create $region [expr {[$core xMax] - [dbu $readout_width]}] $lane3_top [$core xMax] $notch_y0
set group [odb::dbGroup_create $region readout]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $readout_cells {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} { fail "place: no cell matches the readout region" }
puts "place: $members cells in the readout region"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Slew, capacitance and fanout repair on the placed wires
estimate_parasitics -placement
repair_design
global_connect
check_supply_pins place
check_macros place

# ---------------------------------------------------------------------------
# Utilization of the free area
# ---------------------------------------------------------------------------
# Free area is the area of the rows, which stop at the halos and the notch.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $row_area}]

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------
# Clocks are ideal until the tree is built; derates and uncertainty apply.
set timing $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_tns -digits 3 >> $timing

# SRAM read to capture: B_DOUT to the capture flops beside the macro pins
set sram_read $reports/place_sram_read.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $sram_read
with_output_to_variable sram_worst {
  report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] -format end -digits 3
}


set summary [open $reports/place_summary.txt w]
puts $summary [format "%-28s %12.3f ns" "setup WNS"  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %12.3f ns" "setup TNS"  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %12.3f ns" "hold WNS"   [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %12.3f ns" "hold TNS"   [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%-28s %12d"      "placed cells" $cell_count]
puts $summary [format "%-28s %12.0f um2" "cell area"  $cell_area]
puts $summary [format "%-28s %12.0f um2" "free area"  $row_area]
puts $summary [format "%-28s %12.1f %%"  "utilization of free area" $utilization]
puts $summary "SRAM read to capture (worst endpoints):"
puts $summary $sram_worst
close $summary

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# Ideal clock nets and the shift-data tie are left out: the tree and the
# stitch step replace them.
file delete $reports/place_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/place_congestion.rpt

# Overflowing gcells by direction, from the router's report
set markers {horizontal 0 vertical 0}
set excess 0
set worst 0
foreach line [congestion_lines $reports/place_congestion.rpt] {
  if {[regexp {violation type: (Horizontal|Vertical) congestion} $line -> direction]} {
    dict incr markers [string tolower $direction]
  }
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr excess [expr {$usage - $capacity}]
    set worst [expr {max($worst, $usage - $capacity)}]
  }
}
set summary [open $reports/place_summary.txt a]
puts $summary [format "%-28s %12d" "overflow gcells horizontal" [dict get $markers horizontal]]
puts $summary [format "%-28s %12d" "overflow gcells vertical"   [dict get $markers vertical]]
puts $summary [format "%-28s %12d" "overflow tracks in total"   $excess]
puts $summary [format "%-28s %12d" "largest gcell overflow"     $worst]
close $summary

save_checkpoint 5_place
