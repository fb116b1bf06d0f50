# ---------------------------------------------------------------------------
# pdn.tcl : core ring, mesh, rails and SRAM grids
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_checkpoint 3_scan
read_constraints

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on Metal1 join Metal4 and Metal5 straps, which join the TopMetal mesh.
# The ring on TopMetal1 and TopMetal2 is fed by the pads' supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal4    -width $m4_width  -pitch $m4_pitch  -offset [expr {$m4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and are
# crossed by Metal5 straps, which reach the TopMetal1 mesh.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Pad feeds on the south and north sides
# ---------------------------------------------------------------------------
# The ring reaches the east and west pads by itself. On the south and north
# sides each pad's VDD band lies behind its VSS band on TopMetal1, so VDD gets
# an upright TopMetal2 feed and VSS a TopMetal1 feed, and pdngen then adds the
# vias of an existing grid where the feeds cross their own net.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set feed  [dbu $pad_feed_width]

proc pad_pin {inst pin layers} {
  # Inner shape of a pad's supply pin on the first of the layers that has
  # one, in die coordinates, kept 5 um inside the pad's sides. The shapes at
  # the bond edge of the pad are passed over.
  set box [$inst getBBox]
  set outer [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  foreach layer_name $layers {
    foreach pair [[$inst findITerm $pin] getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne $layer_name} continue
      if {abs(([$rect yMin] + [$rect yMax]) / 2 - $outer) < [dbu 100]} continue
      return [list [expr {max([$rect xMin], [$box xMin] + [dbu 5])}] [$rect yMin] \
                   [expr {min([$rect xMax], [$box xMax] - [dbu 5])}] [$rect yMax]]
    }
  }
  fail "pdn: [$inst getName] has no $pin shape on $layers"
}

proc ring_line {net side} {
  # TopMetal2 ring wire of a net on the south or north side
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
      if {[[$shape getTechLayer] getName] ne "TopMetal2"} continue
      if {$found eq "" || ($side eq "south" ? [$shape yMin] < [lindex $found 0] : [$shape yMin] > [lindex $found 0])} {
        set found [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $found
}

proc layer_free {other layer x0 y0 x1 y1} {
  # No shape of the other supply net on this layer within the clearance
  set clearance [dbu [dict get $::pad_feed_clearance [$layer getName]]]
  foreach wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      if {[$shape xMin] < $x1 + $clearance && $x0 - $clearance < [$shape xMax]
          && [$shape yMin] < $y1 + $clearance && $y0 - $clearance < [$shape yMax]} { return 0 }
    }
  }
  return 1
}

proc own_net_apart {net layer x0 y0 x1 y1} {
  # Shapes of the feed's own net on this layer either overlap the feed or
  # keep the clearance, since a narrower gap breaks the space and notch rule
  # (TM1.b) between two wires of one net.
  set clearance [dbu [dict get $::pad_feed_clearance [$layer getName]]]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      set near [expr {[$shape xMin] < $x1 + $clearance && $x0 - $clearance < [$shape xMax]
                      && [$shape yMin] < $y1 + $clearance && $y0 - $clearance < [$shape yMax]}]
      set touching [expr {[$shape xMin] <= $x1 && $x0 <= [$shape xMax]
                          && [$shape yMin] <= $y1 && $y0 <= [$shape yMax]}]
      if {$near && !$touching} { return 0 }
    }
  }
  return 1
}

proc add_feed {wire other layer pin y0 y1 width taken} {
  # Feed of the given width inside the pin's span, clear of other supply
  # shapes. Outside the pin it would cross the pad's obstruction.
  # A place beside the other net's feed comes first, one under it second.
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
  foreach avoid [list $taken {}] {
    for {set x $pin_x0} {$x + $width <= $pin_x1} {incr x [dbu 1]} {
      if {$avoid ne "" && $x < [lindex $avoid 1] && [lindex $avoid 0] < $x + $width} continue
      if {[layer_free $other $layer $x $y0 [expr {$x + $width}] $y1]
          && [own_net_apart [$wire getNet] $layer $x $y0 [expr {$x + $width}] $y1]} {
        odb::dbSBox_create $wire $layer $x $y0 [expr {$x + $width}] $y1 STRIPE
        return [list $x [expr {$x + $width}]]
      }
    }
  }
  fail "pdn: no room for a [$layer getName] feed between [um $pin_x0] and [um $pin_x1]"
}

set vdd_feeds [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_feeds [odb::dbSWire_create [$block findNet VSS] ROUTED]
set fed 0
foreach side {south north} {
  set vdd_line [ring_line VDD $side]
  set vss_line [ring_line VSS $side]
  foreach name $pads($side) {
    set inst [$block findInst $name]
    # A VDD pad has its own TopMetal2 pin under an obstruction that covers
    # the rest of the pad, so its feed lands on that pin. Other pads take
    # the feed on their TopMetal1 band.
    set vdd_pin [pad_pin $inst vdd {TopMetal2 TopMetal1}]
    set vss_pin [pad_pin $inst vss TopMetal1]
    # The VDD ring wire is the outer one, so the VDD feed stops at it.
    if {$side eq "south"} {
      set vdd_span [list [lindex $vdd_pin 1] [lindex $vdd_line 1]]
      set vss_span [list [lindex $vss_pin 1] [lindex $vss_line 1]]
    } else {
      set vdd_span [list [lindex $vdd_line 0] [lindex $vdd_pin 3]]
      set vss_span [list [lindex $vss_line 0] [lindex $vss_pin 3]]
    }
    set used [add_feed $vdd_feeds VSS $tm2 $vdd_pin {*}$vdd_span $feed {}]
    add_feed $vss_feeds VDD $tm1 $vss_pin {*}$vss_span $feed $used
    incr fed
  }
}
puts "pdn: $fed pads fed on the south and north sides"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_feeds -existing
add_pdn_connect -grid pad_feeds -layers {TopMetal1 TopMetal2}
pdngen

# ---------------------------------------------------------------------------
# Vias between a pad's own pin shapes
# ---------------------------------------------------------------------------
# A supply pad draws its pin on TopMetal1 and TopMetal2 and joins the two
# layers with TopVia2 arrays of its own. Where pdngen sees both layers of
# the net overlap inside the pad, it adds a via array of its own pitch,
# whose cuts merge with and crowd the pad's cuts (TopVia2 width and space,
# TV2.a and TV2.b). A via whose box lies under the pad's pin shapes of its
# net on both layers joins nothing that the pin does not already join:
# any grid wire on either layer there overlaps the pin itself. Such vias
# are removed.
proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return $via
}

proc via_layers {box} {
  set via [via_of $box]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc covered_by_pin {box net inst layer_name} {
  # One shape of the instance's pin on the net, on the layer, covers the box
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} continue
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne $layer_name} continue
      if {[$rect xMin] <= [$box xMin] && [$box xMax] <= [$rect xMax]
          && [$rect yMin] <= [$box yMin] && [$box yMax] <= [$rect yMax]} { return 1 }
    }
  }
  return 0
}

set supply_pads {}
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]]} { lappend supply_pads $inst }
}
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set doomed {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] || [via_layers $shape] ne {TopMetal1 TopMetal2}} continue
      foreach inst $supply_pads {
        set pad [$inst getBBox]
        if {[$shape xMax] <= [$pad xMin] || [$pad xMax] <= [$shape xMin]
            || [$shape yMax] <= [$pad yMin] || [$pad yMax] <= [$shape yMin]} continue
        if {[covered_by_pin $shape $net $inst TopMetal1] && [covered_by_pin $shape $net $inst TopMetal2]} {
          lappend doomed [list $shape [$inst getName]]
        }
        break
      }
    }
  }
  foreach pair $doomed {
    lassign $pair shape inst_name
    puts "pdn: $net_name via [[via_of $shape] getName] at ([um [$shape xMin]] [um [$shape yMin]]) lies under both pin layers of $inst_name, removed"
    odb::dbSBox_destroy $shape
    incr removed
  }
}
puts "pdn: $removed vias under a pad's own joined pin shapes removed"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_supply_pins pdn
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $reports/pdn_$net.rpt} message]} {
    fail "pdn: $net grid is not connected: $message"
  }
}
check_constraints pdn
check_macros pdn
save_checkpoint 4_pdn
