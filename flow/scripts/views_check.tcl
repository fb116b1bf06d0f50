# ---------------------------------------------------------------------------
# views_check.tcl : reads one hand-off view back and lists its contents
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

proc emit {args} {
  puts $::facts [join $args \t]
}

set view $::env(CHECK_VIEW)
set kind  $::env(CHECK_KIND)
if {$kind ni {lef lib spef}} { fail "unknown view kind $kind" }
set facts [open $::env(CHECK_FACTS) w]

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
if {$kind eq "lef"} {
  read_lef $tech_lef
  read_lef $view
  set master [[ord::get_db] findMaster sqm_chip]
  if {$master eq "NULL"} { fail "$view holds no macro sqm_chip" }
  emit dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  emit macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]
  foreach mterm [$master getMTerms] {
    emit pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    set port 0
    foreach mpin [$mterm getMPins] {
      incr port
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        emit shape [$mterm getName] $port [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    emit obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------------------
# Liberty model
# ---------------------------------------------------------------------------
if {$kind eq "lib"} {
  read_liberty $view
  set cells [get_lib_cells */*]
  if {[llength $cells] != 1} { fail "$view holds [llength $cells] cells, not one" }
  set cell [lindex $cells 0]
  emit cell [get_property $cell name]
  foreach pin [get_lib_pins -of_objects $cell] {
    emit pin [get_property $pin name] [get_property $pin direction] [get_property $pin is_clock]
  }
  foreach arcs [$cell timing_arc_sets] {
    emit arc [[$arcs from] bus_name] [[$arcs to] bus_name] [$arcs role]
  }
}

# ---------------------------------------------------------------------------
# SPEF annotation
# ---------------------------------------------------------------------------
# A driver may lack parasitics only where no wire can exist, which is a pin
# on no net, a net with no load, or a chip port joined to its pad's bond pin
# by the shapes alone.
if {$kind eq "spef"} {
  read_libraries
  read_verilog $::env(CHECK_NETLIST)
  link_design sqm_chip
  read_spef $view

  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "no annotation counts in the report:\n$report"
  }
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^ (\S+)$} $line -> name]} { lappend names $name }
  }

  foreach class {open unloaded pad other} { set count($class) 0 }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq ""} {
      set class other
    } elseif {$net eq ""} {
      set class open
    } else {
      set pins  [get_pins -quiet -of_objects $net]
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $pins] + [llength $ports] < 2} {
        set class unloaded
      } elseif {[llength $pins] == 1 && [llength $ports] == 1
                && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pins] ref_name]]} {
        set class pad
      } else {
        set class other
      }
    }
    incr count($class)
    emit driver $class $name
  }
  emit count drivers [llength $names] unannotated $unannotated partial $partial
  foreach class {open unloaded pad other} {
    emit count $class $count($class)
  }
}
close $facts
