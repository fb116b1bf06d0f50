# ---------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair at both corners
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_corner_checkpoint 7_dplace {slow fast}
set_mode func
read_constraints
check_constraints cts
set_wire_parasitics
set_dont_use $layout_dont_use
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The tree builder follows clk through the test inputs of the clock muxes
# and would hang the adc_clk, ring_clk and clk_rd registers on the clk
# tree, which they join only in scan shift. Those inputs are taken off clk
# while the trees are built, and put back on its root net after.
set block [ord::get_db_block]
set test_inputs {}
foreach name $clock_muxes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "cts: no clock mux $name" }
  set term [$inst findITerm A1]
  lappend test_inputs $term [$term getNet]
  $term disconnect
}

build_clock_trees $cts_buffers $cts_cluster_size $cts_max_skew $cts_max_slew
report_cts -out_file $reports/cts.rpt

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The read data leave an SRAM 7 ns after its clock at the slow corner, and
# the capture flops beside it take them in the next cycle. Built as a plain
# leaf, an SRAM is clocked as late as those flops and the read path keeps
# less than its 0.73 ns. Each SRAM is therefore hung on a buffer of its own
# sram_clock_levels above its leaf in the lane tree, which clocks it about a
# buffer earlier than the flops. Its inputs come from falling-edge registers
# and keep half a period for that.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

dict for {lane sides} [sram_instances] {
  dict for {side sram} $sides {
    set pins [list [$sram findITerm A_CLK] [$sram findITerm B_CLK]]
    set net  [[lindex $pins 1] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getITerms]] > $cts_cluster_size} break
      set net $upper
    }
    if {$level == 0} { fail "cts: no tree level above the clock of [$sram getName]" }
    foreach term $pins {
      $term disconnect
      $term connect $net
    }
    insert_buffer -load_pins [get_pins [list [$sram getName]/A_CLK [$sram getName]/B_CLK]] \
      -buffer_cell $sram_clock_buffer -buffer_name sram_clock_$lane$side -net_name sram_clock_$lane$side
    puts "cts: [$sram getName] clocked from [$net getName], $level levels above its leaf"
  }
}

# The test inputs share one buffer beside the root buffer of clk, so the
# long wires to the three muxes do not load the clock pad.
set root_net [lindex $test_inputs 1]
set root_buffer ""
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} { set root_buffer [$term getInst] }
}
if {$root_buffer eq ""} { fail "cts: clk has no root buffer" }
lassign [$root_buffer getLocation] x y
set test_pins {}
foreach {term net} $test_inputs {
  $term connect $net
  lappend test_pins [get_pins [[$term getInst] getName]/A1]
}
insert_buffer -load_pins $test_pins -buffer_cell $clock_test_buffer \
  -buffer_name clock_test -net_name clock_test \
  -location [list [um $x] [expr {[um $y] + 2 * $row_height}]]

# A clock source that still drives register clock pins itself gets a leaf
# buffer, since the tree builder may leave a clock of a few registers bare.
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getMaster]
    } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK A_CLK B_CLK}} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0} continue
  if {[regexp {^sg13g2_(buf_|inv_|tie)} [$driver getName]]} continue
  set name [$net getName]
  insert_buffer -net $name -buffer_cell $clock_leaf_buffer \
    -buffer_name clock_leaf_$bare -net_name clock_leaf_net_$bare
  puts "cts: leaf buffer on $name ([$driver getName], $sinks clock pins)"
  incr bare
}
puts "cts: $bare bare clock nets buffered"

# ---------------------------------------------------------------------------
# Divider clock
# ---------------------------------------------------------------------------
# The tree builder clocks the clk_rd divider near the root of clk, ahead of
# its last registers. In scan shift the divider is the register of the
# rd_clk port, and port registers must lie within 1.5 ns (3% of the shift
# period) of the mean clock arrival, so buffers go in front of its clock
# pin until it lies within divider_skew of that mean at the slow corner.
proc divider_skew {} {
  global divider_clock
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count - [get_property [get_pins $divider_clock] arrival_max_rise]}]
}

set divider_buffers 0
estimate_parasitics -placement
set skew [divider_skew]
while {$skew > $divider_skew} {
  if {$divider_buffers == $divider_buffers_max} {
    fail "cts: the divider is clocked [format %.3f $skew] ns ahead of the mean"
  }
  set cell [insert_buffer -load_pins [get_pins $divider_clock] -buffer_cell $divider_clock_buffer \
              -buffer_name divider_clock -net_name divider_clock]
  set_dont_touch $cell
  incr divider_buffers
  estimate_parasitics -placement
  set skew [divider_skew]
}
puts [format "cts: divider clocked %.3f ns ahead of the mean of clk at the slow corner, %d buffers" $skew $divider_buffers]

# ---------------------------------------------------------------------------
# Readout launch behind rd_clk
# ---------------------------------------------------------------------------
# rd_clk leaves from the divider output, ahead of the clk_rd tree. Delay
# cells go in front of the clk_rd mux until the readout registers are
# clocked at least readout_lag after that pin at the fast corner, which
# covers the 0.62 ns by which an output pad into 10 pF falls sooner than
# it rises.
proc readout_delay {} {
  global rd_clk_source readout_registers
  set lag 1e9
  foreach pin [get_pins $readout_registers/CLK] {
    set lag [expr {min($lag, [get_property $pin arrival_min_rise])}]
  }
  return [expr {$lag - [get_property [get_pins $rd_clk_source] arrival_min_rise]}]
}

set delay_cells 0
estimate_parasitics -placement
set lag [readout_delay]
while {$lag < $readout_lag} {
  if {$delay_cells == 6} { fail "cts: readout registers only [format %.3f $lag] ns behind rd_clk" }
  set cell [insert_buffer -load_pins [get_pins $readout_mux_input] -buffer_cell $readout_delay_cell \
              -buffer_name readout_delay -net_name readout_delay]
  set_dont_touch $cell
  incr delay_cells
  estimate_parasitics -placement
  set lag [readout_delay]
}
puts [format "cts: readout registers %.3f ns behind rd_clk at the fast corner, %d delay cells" $lag $delay_cells]

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port delays follow the tree once this is set, so the SDC is read again.
# Scan shift is timed beside the functional mode, so that hold along the
# chains is repaired too. The shift scenes are new here and take the slow
# scene's wire values until their own are set.
read_modes
set_wire_parasitics
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "cts: placement is not legal: $message"
}
global_connect
check_supply_pins cts
check_macros cts
check_constraints cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 >> $reports/cts_skew.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_mem/B_DOUT*] \
  -format full_clock_expanded -digits 3 > $reports/cts_sram_read.rpt

save_checkpoint 8_cts
