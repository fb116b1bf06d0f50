# ---------------------------------------------------------------------------
# eco.tcl : metal-only change on the routed chip of release 1.1
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_corner_libraries {slow fast}
read_db $::env(ECO_BASE)
read_modes
set_wire_parasitics
set block [ord::get_db_block]

# Cells of the start, to prove later that none was added, moved or resized
set start_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
# The global router keeps the guides of every untouched net. Only the nets
# that the patch connects lose their wires and are routed again.
set_layer_adjustments
global_route -start_incremental
source $::env(ECO_PATCH)

set touched {}
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "eco: no net $name" }
  lappend touched $net
}
close $channel
set unwired 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [llength $touched] nets touched, $unwired of them had wires"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Every other net keeps its wires. The router moves wires of other nets to
# make way, unless they are special, so they are special while it runs.
set held 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[lsearch -exact $touched $net] >= 0} continue
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco: $held nets held"
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
foreach net $held_nets { $net clearSpecial }

# Diodes would be new cells, so an antenna violation stops the change.
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas} { fail "eco: $antennas antenna violations, see $reports/eco_antennas.rpt" }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start_cells $name]} {
    puts "eco: new cell $name"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    puts "eco: cell $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  fail "eco: $changed cells added, moved or resized, [llength [$block getInsts]] against [dict size $start_cells]"
}
check_supply_pins eco
if {[catch {check_placement -verbose} message]} {
  fail "eco: placement is not legal: $message"
}
set violations [check_routes $reports/eco_check.rpt]
set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-28s %12d" "nets touched"       [llength $touched]]
puts $summary [format "%-28s %12d" "router violations"  $violations]
puts $summary [format "%-28s %12d" "antenna violations" $antennas]
puts $summary [format "%-28s %12d" "cells"              [llength [$block getInsts]]]
close $summary
if {$violations} { fail "eco: $violations router violations left, see $reports/eco_check.rpt" }

save_checkpoint 12_eco
