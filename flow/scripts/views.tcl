# ---------------------------------------------------------------------------
# views.tcl : netlists, mode constraints and LEF abstract of the chip
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_DIR)
set work  $::env(VIEWS_WORK)
foreach folder {netlist sdc lef} {
  file mkdir $views/$folder
}

load_checkpoint $::env(VIEWS_STAGE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# The logical netlist leaves out the cells without a signal pin (fill, decap,
# pad fillers and corners). Supply pads stay in it, as in the RTL.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  if {[string match sg13g2_IOPad* $name]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}
puts "netlist: [llength $physical] masters without signal pins left out: [lsort $physical]"
write_verilog -remove_cells $physical $views/netlist/sqm_chip.v
write_verilog -include_pwr_gnd $views/netlist/sqm_chip.pg.v

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------
# Each mode is written as it applies to the routed netlist, with the clock
# tree built and every clock propagated.
set ::clock_tree_built 1
foreach mode $::env(VIEWS_MODES) {
  set_mode $mode
  foreach file $::env(VIEWS_SDC_$mode) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}
foreach mode $::env(VIEWS_MODES) {
  write_sdc -mode $mode -digits 4 $views/sdc/sqm_chip_$mode.sdc
}

# ---------------------------------------------------------------------------
# Pads and their bond pins
# ---------------------------------------------------------------------------
# The bond pin of a pad is the strip along the pad's outer edge, which the
# signal pads have as pin pad and the supply pads as part of their supply
# pin. The strip is listed on every layer that has it.
array set supply_pin {
  sg13g2_IOPadVdd   vdd
  sg13g2_IOPadVss   vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}

proc bond_boxes {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] != 0 || [$box getTechLayer] eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

set facts [open $work/pads.tsv w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $facts [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
puts $facts [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
puts $facts [join [list dbu [$block getDbUnitsPerMicron]] \t]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $facts [join [list layer [$layer getName]] \t] }
}
set supply_pads {}
foreach inst [pad_instances] {
  set master [[$inst getMaster] getName]
  if {[info exists supply_pin($master)]} {
    set pin $supply_pin($master)
    set kind supply
    lappend supply_pads $inst
  } else {
    set pin pad
    set kind signal
  }
  set net [[$inst findITerm $pin] getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  foreach box [bond_boxes $inst $pin] {
    puts $facts [join [concat [list pad [$inst getName] $master $kind $net_name] $box] \t]
  }
}
close $facts

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
# The abstract's pins are the 65 bond pins. A supply net without a chip port
# gets one here, with a pin on the bond pin of each of its pads, on the layer
# of the signal ports. The supply nets' grid wires are dropped from this
# session's copy, or the writer would list the whole grid as pin shapes.
set port_layer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set port_layer [$box getTechLayer] }
  }
}
if {$port_layer eq ""} { fail "views: no signal port has a pin shape" }

foreach inst $supply_pads {
  set pin $supply_pin([[$inst getMaster] getName])
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "views: [$inst getName]/$pin is on no net" }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  if {[llength [$net getBTerms]] && ![info exists added([$net getName])]} continue
  set added([$net getName]) 1
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach box [bond_boxes $inst $pin] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne [$port_layer getName]} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
}
puts "lef: supply ports added for [lsort [array names added]]"
write_abstract_lef -bloat_occupied_layers $views/lef/sqm_chip.lef
