# ---------------------------------------------------------------------------
# common.tcl : libraries, checkpoints and stage checks
# ---------------------------------------------------------------------------
set flow_dir  [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl

set build     $::env(FLOW_BUILD)
set reports   $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts stderr "FLOW-FAIL: $message"
  exit 1
}

proc congestion_lines {report} {
  # The router writes its congestion report only when it stores markers.
  # A missing report counts as no congestion only where the block holds no
  # global-route marker either.
  if {![file exists $report]} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL" && [$category getMarkerCount] > 0} {
      fail "no congestion report $report, though the block holds [$category getMarkerCount] global-route markers"
    }
    return {}
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Commands that only the layout tool has
source $::env(PNR_HOOKS)

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
proc read_libraries {} {
  global tech_lef cell_lef pad_lef sram_lef slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Both corners in one session, for repair after the clock tree
proc read_corner_libraries {corners} {
  global tech_lef cell_lef pad_lef sram_lef slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  read_lef $sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_wire_parasitics {} {
  # Each corner takes the wire capacitance that sign-off's extraction gives
  # it, the nominal values scaled by corner_cap_scale.
  global layer_rc via_rc signal_rc clock_rc corner_cap_scale
  foreach corner [sta::corners] {
    set name  [$corner name]
    set scale [expr {[dict exists $corner_cap_scale $name] ? [dict get $corner_cap_scale $name] : 1.0}]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_rc {
      set_layer_rc -corner $name -via $via -resistance $resistance
    }
    set_wire_rc -corner $name -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
    set_wire_rc -corner $name -clock  -resistance [lindex $clock_rc 0]  -capacitance [expr {[lindex $clock_rc 1] * $scale}]
  }
}

proc set_layer_adjustments {} {
  global layer_adjustments signal_layers clock_layers
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ---------------------------------------------------------------------------
# Checkpoints
# ---------------------------------------------------------------------------
proc load_checkpoint {name} {
  global build
  read_libraries
  read_db $build/$name.odb
}

proc load_corner_checkpoint {name corners} {
  global build
  read_corner_libraries $corners
  read_db $build/$name.odb
}

proc save_checkpoint {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The scan additions are read once the design holds scan flops.
proc read_constraints {} {
  read_sdc $::env(SDC)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      read_sdc $::env(SDC_SCAN)
      return
    }
  }
}

# Behind the clock tree: functional mode at both corners, and scan shift
# beside it so that repairs see the chains as well
proc read_modes {} {
  global slow_libs fast_libs
  set ::clock_tree_built 1
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
}

# Every endpoint must be timed: an unconstrained one fails the stage.
proc check_constraints {stage} {
  global reports
  set file $reports/$stage.check_setup.rpt
  check_setup -verbose > $file
  set text [read [set channel [open $file]]]
  close $channel
  if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoints?} $text -> verb count]} {
    fail "$stage: $count unconstrained endpoints, see $file"
  }
  if {[regexp -line {^Warning: There (is|are) (\d+) (input|output) ports? missing} $text -> verb count kind]} {
    fail "$stage: $count $kind ports without a delay, see $file"
  }
  puts "check_setup: [file tail $file]"
}

# ---------------------------------------------------------------------------
# Objects by query
# ---------------------------------------------------------------------------
proc sram_instances {} {
  global sram_cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set name [$inst getName]
    if {![regexp {u_lane(\d+)\W+u_ram_([iq])\W+u_mem$} $name -> lane side]} {
      fail "SRAM instance $name does not follow u_core/u_lane<k>/u_ram_<i|q>/u_mem"
    }
    dict set found $lane $side $inst
  }
  return $found
}

proc pad_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------
# Every SRAM must be fixed, on the manufacturing grid, inside the core,
# clear of the notch and of every other SRAM.
proc notch_box {} {
  global notch_share notch_height
  set core [[ord::get_db_block] getCoreArea]
  set width  [expr {[$core dx] * [$core dy] * $notch_share / [dbu $notch_height]}]
  set grid   [dbu $::site_width]
  set x0 [expr {[$core xMax] - int(ceil($width / $grid)) * $grid}]
  set row [dbu $::row_height]
  set y0 [expr {[$core yMin] + round(([$core dy] - [dbu $notch_height]) / double($row)) * $row}]
  return [list $x0 $y0 [$core xMax] [$core yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set notch [notch_box]
  set boxes {}
  set errors 0
  dict for {lane sides} [sram_instances] {
    dict for {side inst} $sides {
      set name [$inst getName]
      set bbox [$inst getBBox]
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ERROR: $name is [$inst getPlacementStatus], not fixed"; incr errors
      }
      lassign [$inst getLocation] x y
      if {$x % $grid || $y % $grid} {
        puts "ERROR: $name at ($x $y) is off the manufacturing grid"; incr errors
      }
      if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin]
          || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
        puts "ERROR: $name lies outside the core"; incr errors
      }
      if {[overlap $box $notch]} {
        puts "ERROR: $name reaches into the notch"; incr errors
      }
      foreach {other other_box} $boxes {
        if {[overlap $box $other_box]} {
          puts "ERROR: $name overlaps $other"; incr errors
        }
      }
      lappend boxes $name $box
    }
  }
  if {[llength $boxes] == 0} { fail "$stage: no SRAM found" }
  if {$errors} { fail "$stage: $errors illegal macro placements" }
  puts "check_macros: [expr {[llength $boxes] / 2}] SRAMs legal"
}

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
# Every supply pin of every instance must sit on a supply net.
proc check_supply_pins {stage} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$errors < 20} { puts "ERROR: [$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
        incr errors
      }
    }
  }
  if {$errors} { fail "$stage: $errors supply pins unconnected" }
}
