# ---------------------------------------------------------------------------
# stitch.tcl : eight scan chains stitched by location
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_checkpoint 5_place
read_constraints

set block  [ord::get_db_block]
set chains 8
set strips 4

# ---------------------------------------------------------------------------
# Flops by clock edge
# ---------------------------------------------------------------------------
# In shift mode every flop runs on clk. Falling-edge flops go first in each
# chain, so that no bit passes two flops in one shift cycle.
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  dict set falling [string map {\\ ""} [get_full_name $cell]] 1
}

# The clock branch of a flop is the first cell ahead of its clock pin that
# is not a buffer or an inverter: the clock pad, a clock gate or a mux.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops(fall) {}
set flops(rise) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set edge [expr {[dict exists $falling [string map {\\ ""} [$inst getName]]] ? "fall" : "rise"}]
  lappend flops($edge) [list $inst $x $y [clock_branch $inst]]
}

# Each edge's flops are cut into eight bands by height, one a chain, and
# each band into strips. In a strip the flops of each clock branch are
# walked in turn, alternately from west to east and from east to west.
# Neighbours in a chain then mostly share the lower buffers of the tree.
# A link between branches shares only the root of the tree, and its hold
# check in shift mode carries the derates of both branches and their skew.
# Such links drew most of the hold buffers.
proc bands {entries count strips} {
  set sorted [lsort -integer -index 2 $entries]
  set parts  [expr {$count * $strips}]
  set total  [llength $sorted]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set walk {}
    set eastward 1
    for {set part [expr {$band * $strips}]} {$part < ($band + 1) * $strips} {incr part} {
      set first [expr {$part * $total / $parts}]
      set last  [expr {($part + 1) * $total / $parts - 1}]
      set branches {}
      foreach entry [lrange $sorted $first $last] {
        dict lappend branches [lindex $entry 3] $entry
      }
      foreach branch [lsort [dict keys $branches]] {
        set row [lsort -integer -index 1 [dict get $branches $branch]]
        lappend walk {*}[expr {$eastward ? $row : [lreverse $row]}]
        set eastward [expr {!$eastward}]
      }
    }
    lappend result $walk
  }
  return $result
}
set fall_bands [bands $flops(fall) $chains $strips]
set rise_bands [bands $flops(rise) $chains $strips]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst} {
  set term [$inst findITerm Q]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# A flop that drives a generated clock's source cell lies on that clock's
# source path, where hold repair adds no buffer. Its chain successor takes
# the shift data through a delay cell instead.
set clock_drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set inst [$block findInst [get_full_name [get_property $source instance]]]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
          dict set clock_drivers [[$driver getInst] getName] 1
        }
      }
    }
  }
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
proc scan_output {inst} {
  upvar clock_drivers clock_drivers delay_master delay_master
  set net [output_net $inst]
  if {![dict exists $clock_drivers [$inst getName]]} { return $net }
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block $delay_master "[$inst getName]_scan_delay"]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set delayed [odb::dbNet_create $block "[$inst getName]_scan_delayed"]
  [$delay findITerm X] connect $delayed
  puts "stitch: [$inst getName] drives a clock source, its shift data goes through [$delay getName]"
  return $delayed
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %7s %7s  %-40s %s" chain falling length head tail]
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch false
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [concat [lindex $fall_bands $chain] [lindex $rise_bands $chain]]
  set insts [lmap entry $members {lindex $entry 0}]

  # No chain may end on the first stage of a synchronizer
  if {[string match *sync_first* [[lindex $insts end] getName]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }

  set pad [$block findInst u_pad_adc_i_$chain]
  set previous [[$pad findITerm p2c] getNet]
  foreach inst $insts {
    set term [$inst findITerm SCD]
    $term disconnect
    $term connect $previous
    set previous [scan_output $inst]
  }

  set test_input [[$block findInst u_test_mux_$chain.u_cell] findITerm A1]
  $test_input disconnect
  $test_input connect $previous
  puts $report [format "%-6d %7d %7d  %-40s %s" $chain [llength [lindex $fall_bands $chain]] \
    [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report

# The shift-data tie and the old scan-output tie have nothing left to drive
if {[llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst u_scan_tie]
  odb::dbNet_destroy $tie_net
}

check_constraints stitch
save_checkpoint 6_stitch
