# ---------------------------------------------------------------------------
# route.tcl : detailed route, antennas and fill cells
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_corner_checkpoint 9_grt {slow fast}
read_modes
check_constraints route
set_wire_parasitics
set_dont_use $layout_dont_use

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The guides of the global route are kept in the checkpoint.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Long nets rerouted by the router can break the rule again. Each round of
# diodes is followed by another detailed route.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set rounds 0
while {$antennas > 0 && $rounds < $antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  incr rounds
}

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------
# Only plain fill cells: decap cells placed now would break M1.b.
filler_placement -prefix FILL_ $fill_cells
global_connect

check_supply_pins route
if {[catch {check_placement -verbose} message]} {
  fail "route: placement is not legal: $message"
}
check_macros route

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set violations [check_routes $reports/route_check.rpt]
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set cell_count 0
set decap_area 0.0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getName] {
    sg13g2_decap* { set decap_area [expr {$decap_area + $area}] }
    sg13g2_fill*  { }
    default {
      if {[$master getType] eq "CORE_ANTENNACELL" || [$master getName] eq $diode_cell} { incr diodes }
      if {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
      }
    }
  }
}
set summary [open $reports/route_summary.txt w]
puts $summary [format "%-28s %12d"       "router violations" $violations]
puts $summary [format "%-28s %12d"       "antenna violations" $antennas]
puts $summary [format "%-28s %12d"       "antenna repair rounds" $rounds]
puts $summary [format "%-28s %12d"       "diodes" $diodes]
puts $summary [format "%-28s %12d"       "placed cells" $cell_count]
puts $summary [format "%-28s %12.0f um2" "cell area" $cell_area]
puts $summary [format "%-28s %12.2f %%"  "decap share" [expr {100.0 * $decap_area / $cell_area}]]
puts $summary [format "%-28s %12.1f %%"  "utilization of free area" [expr {100.0 * $cell_area / $row_area}]]
close $summary
if {$violations} { fail "route: $violations router violations left, see $reports/route_check.rpt" }

save_checkpoint 10_route
