# ---------------------------------------------------------------------------
# grt.tcl : spare cells, decap, global route and antenna repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_corner_checkpoint 8_cts {slow fast}
read_modes
check_constraints grt
set_wire_parasitics
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [centre $inst]
  }
}

# Groups go onto flops until every flop is covered, taking the flops south
# to north, and west to east among flops at one height: a sort by x, then a
# stable sort by y.
set groups {}
foreach flop [lsort -real -index 1 [lsort -real -index 0 $flops]] {
  lassign $flop x y
  set covered 0
  foreach group $groups {
    if {hypot([lindex $group 0] - $x, [lindex $group 1] - $y) <= $spare_radius} {
      set covered 1
      break
    }
  }
  if {!$covered} { lappend groups $flop }
}

# A group dropped on the first flop of a cluster sits at its edge, often in
# the narrow strip beside an SRAM halo. Each group moves up to spare_shift
# towards the centre of the flops it covers, within the margin under the
# 200 um rule, which is checked below on the legalized groups.
set shifted {}
foreach group $groups {
  lassign $group gx gy
  set sx 0.0
  set sy 0.0
  set members 0
  foreach flop $flops {
    lassign $flop x y
    if {hypot($gx - $x, $gy - $y) <= $spare_radius} {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr members
    }
  }
  set dx [expr {$sx / $members - $gx}]
  set dy [expr {$sy / $members - $gy}]
  set step [expr {min(1.0, $spare_shift / max(hypot($dx, $dy), 1e-6))}]
  lappend shifted [list [expr {$gx + $step * $dx}] [expr {$gy + $step * $dy}]]
}
set groups $shifted

# A group drops where the flops are, in the lane bands, whose 100 um windows
# are the densest of the placement (the density check of the routed layout
# holds each window to (1 + place_density) / 2). Each group therefore moves,
# as far as the flops that only it covers allow, to the spot whose window
# ends least full with the group in it. Windows are those of that check:
# 100 um from the core's lower left corner, rows less hard blockages as
# their free area, logic cells as their load. The densest groups choose
# first, and each choice adds the group's area to its window.
proc box_overlap {a b} {
  set w [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set h [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {($w > 0 && $h > 0) ? $w * $h : 0.0}]
}

proc add_to_windows {table box} {
  global window_x window_y spare_window
  upvar $table area
  set i0 [expr {int(floor(([lindex $box 0] - $window_x) / $spare_window))}]
  set i1 [expr {int(floor(([lindex $box 2] - $window_x) / $spare_window))}]
  set j0 [expr {int(floor(([lindex $box 1] - $window_y) / $spare_window))}]
  set j1 [expr {int(floor(([lindex $box 3] - $window_y) / $spare_window))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set x [expr {$window_x + $i * $spare_window}]
      set y [expr {$window_y + $j * $spare_window}]
      set part [box_overlap $box [list $x $y [expr {$x + $spare_window}] [expr {$y + $spare_window}]]]
      if {$part > 0} {
        set area($i,$j) [expr {([info exists area($i,$j)] ? $area($i,$j) : 0.0) + $part}]
      }
    }
  }
}

proc um_box {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_box     [$block getCoreArea]
set window_x     [um [$core_box xMin]]
set window_y     [um [$core_box yMin]]
set hard_blocks  {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard_blocks [um_box [$blockage getBBox]] }
}
set free_pieces {}
foreach row [$block getRows] {
  set pieces [list [um_box [$row getBBox]]]
  foreach cut $hard_blocks {
    set kept {}
    foreach piece $pieces {
      if {[box_overlap $piece $cut] == 0} {
        lappend kept $piece
        continue
      }
      lassign $piece x0 y0 x1 y1
      if {$x0 < [lindex $cut 0]} { lappend kept [list $x0 $y0 [lindex $cut 0] $y1] }
      if {[lindex $cut 2] < $x1} { lappend kept [list [lindex $cut 2] $y0 $x1 $y1] }
    }
    set pieces $kept
  }
  lappend free_pieces {*}$pieces
}
array set window_free {}
array set window_pieces {}
foreach piece $free_pieces {
  add_to_windows window_free $piece
  set i [expr {int(floor(([lindex $piece 0] - $window_x) / $spare_window))}]
  set i1 [expr {int(floor(([lindex $piece 2] - $window_x) / $spare_window))}]
  set j [expr {int(floor(([lindex $piece 1] - $window_y) / $spare_window))}]
  for {} {$i <= $i1} {incr i} { lappend window_pieces($i,$j) $piece }
}
array set window_used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]} continue
  add_to_windows window_used [um_box [$inst getBBox]]
}

# A group's area, its tie cells included
set group_area 0.0
set low_pins   0
set high_pins  0
foreach {master count} $spare_group {
  set cell [$db findMaster $master]
  set group_area [expr {$group_area + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
  foreach term [$cell getMTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    if {[$term getName] eq "RESET_B"} { incr high_pins $count } else { incr low_pins $count }
  }
}
foreach {tie pins} [list $tie_low $low_pins $tie_high $high_pins] {
  set cell [$db findMaster $tie]
  set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
  set group_area [expr {$group_area + $ties * [um [$cell getWidth]] * [um [$cell getHeight]]}]
}

# Fullness of the windows under a group's footprint, with the group in the
# window of its centre
proc spot_fullness {x y} {
  global window_x window_y spare_window spare_footprint window_free window_used group_area
  set i [expr {int(floor(($x - $window_x) / $spare_window))}]
  set j [expr {int(floor(($y - $window_y) / $spare_window))}]
  if {![info exists window_free($i,$j)] || $window_free($i,$j) < 0.25 * $spare_window * $spare_window} {
    return 1e9
  }
  set worst 0.0
  foreach dx [list -$spare_footprint $spare_footprint] {
    foreach dy [list -$spare_footprint $spare_footprint] {
      set a [expr {int(floor(($x + $dx - $window_x) / $spare_window))}]
      set b [expr {int(floor(($y + $dy - $window_y) / $spare_window))}]
      if {![info exists window_free($a,$b)] || $window_free($a,$b) <= 0} continue
      set used [expr {[info exists window_used($a,$b)] ? $window_used($a,$b) : 0.0}]
      if {$a == $i && $b == $j} { set used [expr {$used + $group_area}] }
      set worst [expr {max($worst, $used / $window_free($a,$b))}]
    }
  }
  return $worst
}

proc on_free_row {x y} {
  global window_pieces window_x window_y spare_window spare_footprint
  set i [expr {int(floor(($x - $window_x) / $spare_window))}]
  set j [expr {int(floor(($y - $window_y) / $spare_window))}]
  if {![info exists window_pieces($i,$j)]} { return 0 }
  foreach piece $window_pieces($i,$j) {
    lassign $piece x0 y0 x1 y1
    if {$x - $spare_footprint >= $x0 && $x + $spare_footprint <= $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set reach [expr {$spare_limit - 5.0}]
set order {}
set index 0
foreach group $groups {
  lappend order [list $index [spot_fullness {*}$group]]
  incr index
}
set moved 0
foreach entry [lsort -real -decreasing -index 1 $order] {
  set g [lindex $entry 0]
  lassign [lindex $groups $g] gx gy
  # Flops that no other group covers bind this one
  set bound {}
  foreach flop $flops {
    lassign $flop x y
    if {hypot($x - $gx, $y - $gy) > $reach} continue
    set alone 1
    set h 0
    foreach other $groups {
      if {$h != $g && hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $reach} {
        set alone 0
        break
      }
      incr h
    }
    if {$alone && hypot($x - $gx, $y - $gy) > $reach - $spare_reach} { lappend bound $flop }
  }
  set best      [list $gx $gy]
  set best_full [spot_fullness $gx $gy]
  for {set dx -$spare_reach} {$dx <= $spare_reach} {set dx [expr {$dx + $spare_step}]} {
    for {set dy -$spare_reach} {$dy <= $spare_reach} {set dy [expr {$dy + $spare_step}]} {
      if {hypot($dx, $dy) > $spare_reach} continue
      set x [expr {$gx + $dx}]
      set y [expr {$gy + $dy}]
      set full [spot_fullness $x $y]
      if {$full >= $best_full - 0.005} continue
      set fits 1
      foreach flop $bound {
        if {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y) > $reach} { set fits 0; break }
      }
      if {$fits && [on_free_row $x $y]} {
        set best      [list $x $y]
        set best_full $full
      }
    }
  }
  if {$best ne [list $gx $gy]} { incr moved }
  lset groups $g $best
  lassign $best bx by
  set i [expr {int(floor(($bx - $window_x) / $spare_window))}]
  set j [expr {int(floor(($by - $window_y) / $spare_window))}]
  set window_used($i,$j) [expr {([info exists window_used($i,$j)] ? $window_used($i,$j) : 0.0) + $group_area}]
}
puts [format "grt: %d of %d spare groups moved to emptier windows" $moved [llength $groups]]

# Ties for a list of input pins, at most tie_fanout pins a tie cell
proc tie_pins {prefix master pins x y} {
  global tie_fanout
  set block [ord::get_db_block]
  set made {}
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set name ${prefix}_[expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} { $term connect $net }
    }
    foreach term [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
      $term connect $net
    }
    lappend made $name
  }
  return $made
}

set spare_cells {}
set index 0
foreach group $groups {
  lassign $group x y
  set low  {}
  set high {}
  foreach {master count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      set name spare_${index}_[string range $master 7 end]_$k
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "RESET_B"} {
          lappend high $term
        } else {
          lappend low $term
        }
      }
      if {![string match sg13g2_sdf* $master]} {
        lappend spare_cells $name
      }
    }
  }
  lappend spare_cells {*}[tie_pins spare_${index}_low $tie_low $low $x $y]
  lappend spare_cells {*}[tie_pins spare_${index}_high $tie_high $high $x $y]
  incr index
}

# Spare gates and ties stay as they are. Spare flops are left free, since
# a flop under dont_touch stops later tree and repair steps.
foreach name $spare_cells {
  set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "grt: placement is not legal after the spare cells: $message"
}

# Every flop of the design within spare_limit of a group
set sums {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [centre $inst] cx cy
  lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0.0 0.0 0}}] sx sy members
  dict set sums $group [list [expr {$sx + $cx}] [expr {$sy + $cy}] [expr {$members + 1}]]
}
set group_centres {}
dict for {group sum} $sums {
  lassign $sum sx sy members
  lappend group_centres [list [expr {$sx / $members}] [expr {$sy / $members}]]
}
set farthest 0.0
foreach flop $flops {
  lassign $flop x y
  set nearest 1e9
  foreach group $group_centres {
    set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
if {$farthest > $spare_limit} {
  fail [format "grt: a flop lies %.1f um from the nearest spare group" $farthest]
}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr spare_count
}
set cell_area [logic_area]
puts [format "grt: %d spare groups, %d cells, %.0f um2 (%.2f%% of cell area), farthest flop %.1f um" \
        $index $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $farthest]

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------
# Placed before detailed routing, decap cells route clean. Placed after,
# they break the Metal1 spacing rule M1.b against the wires.
# Gaps too narrow for decap take plain fill cells for the moment, so that
# every gap is filled, and those are removed again at once.
proc place_decap {} {
  upvar decap_cells decap_cells gap_cells gap_cells
  filler_placement -prefix DECAP_ [concat $decap_cells $gap_cells]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] ni $decap_cells} {
      odb::dbInst_destroy $inst
    }
  }
}

set core [$block getCoreArea]
set bin  [dbu $decap_bin]
proc bin_of {inst} {
  upvar core core bin bin
  lassign [$inst getLocation] x y
  return [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
}

proc empty_decap_bins {} {
  # Bins with logic and no decap cell, each with its first logic cell
  upvar core core bin bin
  set logic {}
  set decap {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key [bin_of $inst]
    if {[string match DECAP_* [$inst getName]]} {
      dict set decap $key 1
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![dict exists $logic $key]} {
      dict set logic $key $inst
    }
  }
  set empty {}
  dict for {key inst} $logic {
    if {![dict exists $decap $key]} { dict set empty $key $inst }
  }
  return $empty
}

place_decap

# A bin whose few rows of logic are packed full has no gap for decap, and
# buffers from repairs can land in a bin without decap. One decap cell is
# put over the bin's first logic cell and held there while the detailed
# placer moves that cell to a free gap.
proc seed_decap {empty} {
  upvar decap_cells decap_cells
  set block [ord::get_db_block]
  set seeds {}
  dict for {key inst} $empty {
    set master [[ord::get_db] findMaster [lindex $decap_cells end]]
    set seed [odb::dbInst_create $block $master DECAP_bin_[string map {, _} $key]_[llength [$block getInsts]]]
    $seed setOrient [$inst getOrient]
    $seed setLocation {*}[$inst getLocation]
    $seed setPlacementStatus FIRM
    lappend seeds $seed
  }
  detailed_placement
  foreach seed $seeds { $seed setPlacementStatus PLACED }
  puts "grt: decap put into bins [join [dict keys $empty] { }]"
}

# Before any decap is thinned, the seeded bins get the decap taken out and
# placed again around the moved cells.
set empty [empty_decap_bins]
if {[dict size $empty]} {
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  seed_decap $empty
  place_decap
}

# Logic and decap area in bins over the core
set logic_bins {}
set decap_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set key  [bin_of $inst]
  if {[string match DECAP_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend decap_bins $key [list $inst $area $y $x]
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[dict exists $logic_bins $key]} {
    dict set logic_bins $key [expr {[dict get $logic_bins $key] + $area}]
  } else {
    dict set logic_bins $key $area
  }
}

# Each bin keeps decap_share of its logic area, spread evenly along its
# rows, and at least one cell. Bins without logic keep one as well, since
# hold repair after global routing places buffers in them.
dict for {key entries} $decap_bins {
  set logic [expr {[dict exists $logic_bins $key] ? [dict get $logic_bins $key] : 0.0}]
  set available 0.0
  foreach entry $entries { set available [expr {$available + [lindex $entry 1]}] }
  set ratio [expr {min(1.0, $decap_share * $logic / $available)}]
  set share 1.0
  foreach entry [lsort -integer -index 3 [lsort -integer -index 2 $entries]] {
    if {$share >= 1.0} {
      set share [expr {$share - 1.0}]
    } else {
      odb::dbInst_destroy [lindex $entry 0]
    }
    set share [expr {$share + $ratio}]
  }
}

set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  set master [$inst getMaster]
  set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr decap_count
}
set empty_bins [dict size [empty_decap_bins]]
set decap_ratio [expr {$decap_area / $cell_area}]
puts [format "grt: %d decap cells, %.0f um2 (%.2f%% of cell area), %d of %d logic bins without decap" \
        $decap_count $decap_area [expr {100.0 * $decap_ratio}] $empty_bins [dict size $logic_bins]]
if {$decap_ratio < $decap_minimum} {
  fail [format "grt: decap is %.2f%% of the cell area" [expr {100.0 * $decap_ratio}]]
}
if {$empty_bins} { fail "grt: $empty_bins bins with logic have no decap" }

global_connect
check_supply_pins grt

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Detailed routing starts only from global routes without overflow. The
# router may end with gcells over their adjusted capacity where tracks are
# still free, so its congestion report is counted as well. A few nets from
# cells at the notch's west edge keep guides across the obstructed notch,
# which the router does not count as overflow. They are counted apart: the
# detailed router takes them round the notch, and the floorplan check of
# the routed DEF finds any wire left inside it.
set_layer_adjustments
file delete $reports/grt_congestion.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set overflow 0
set notch_guides 0
foreach line [congestion_lines $reports/grt_congestion.rpt] {
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  if {[dbu $x1] > $notch_x0 && [dbu $x0] < $notch_x1 && [dbu $y1] > $notch_y0 && [dbu $y0] < $notch_y1} {
    incr notch_guides
  } else {
    incr overflow
  }
}
puts "grt: $overflow gcells overflow, $notch_guides gcells of guides across the notch"
if {$overflow} { fail "grt: $overflow gcells overflow, see $reports/grt_congestion.rpt" }

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
if {[catch {check_placement -verbose} message]} {
  fail "grt: placement is not legal after antenna repair: $message"
}
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
puts "grt: $antennas antenna violations left on the global routes"

# ---------------------------------------------------------------------------
# Timing on the global routes
# ---------------------------------------------------------------------------
# Hold is repaired again on the routes' parasitics, which are closer to the
# extracted ones than the placement's: the hold margin kept after the tree
# came out some 0.1 ns smaller on the detailed routes.
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "grt: setup %.3f ns, hold %.3f ns over both modes and corners" $setup $hold]
global_route -start_incremental
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
set empty [empty_decap_bins]
if {[dict size $empty]} { seed_decap $empty }
global_route -end_incremental
estimate_parasitics -global_routing
set empty [empty_decap_bins]
dict for {key inst} $empty {
  puts "grt: bin $key has logic and no decap, first cell [$inst getName] ([[$inst getMaster] getName])"
}
if {[dict size $empty]} { fail "grt: [dict size $empty] bins with logic have no decap after hold repair" }
global_connect
check_supply_pins grt
check_macros grt
check_constraints grt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set summary [open $reports/grt_summary.txt w]
puts $summary [format "%-28s %12d"       "spare groups"     $index]
puts $summary [format "%-28s %12d"       "spare cells"      $spare_count]
puts $summary [format "%-28s %12.2f %%"  "spare share"      [expr {100.0 * $spare_area / $cell_area}]]
puts $summary [format "%-28s %12.1f um"  "farthest flop"    $farthest]
puts $summary [format "%-28s %12d"       "decap cells"      $decap_count]
puts $summary [format "%-28s %12.2f %%"  "decap share"      [expr {100.0 * $decap_ratio}]]
puts $summary [format "%-28s %12d"       "overflow gcells"  $overflow]
puts $summary [format "%-28s %12d"       "notch guide gcells" $notch_guides]
puts $summary [format "%-28s %12d"       "antenna left"     $antennas]
puts $summary [format "%-28s %12.3f ns"  "setup WNS"        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %12.3f ns"  "hold WNS"         [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

save_checkpoint 9_grt
