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

proc pad_band {inst pin} {
  # TopMetal1 band of a pad's supply pin, in die coordinates
  set box  [$inst getBBox]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape yMin] < [dbu 100]} continue
      if {[$inst getOrient] eq "R0"} {
        return [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
      }
      return [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
    }
  }
  fail "pdn: [$inst getName] has no TopMetal1 $pin band"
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
  # No shape of the other supply net on this layer in the box
  foreach net [list $other] {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} { return 0 }
      }
    }
  }
  return 1
}

proc add_feed {wire other layer inst y0 y1 width taken} {
  # Feed of the given width inside the pad, clear of other supply shapes
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] + [dbu 5]}]} {$x + $width <= [$box xMax] - [dbu 5]} {incr x [dbu 5]} {
    if {$taken ne "" && $x < [lindex $taken 1] && [lindex $taken 0] < $x + $width} continue
    if {[layer_free $other $layer $x $y0 [expr {$x + $width}] $y1]} {
      odb::dbSBox_create $wire $layer $x $y0 [expr {$x + $width}] $y1 STRIPE
      return [list $x [expr {$x + $width}]]
    }
  }
  fail "pdn: no room for a [$layer getName] feed on [$inst getName]"
}

set vdd_feeds [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_feeds [odb::dbSWire_create [$block findNet VSS] ROUTED]
set fed 0
foreach side {south north} {
  set vdd_line [ring_line VDD $side]
  set vss_line [ring_line VSS $side]
  foreach name $pads($side) {
    set inst [$block findInst $name]
    lassign [pad_band $inst vdd] vdd_low vdd_high
    lassign [pad_band $inst vss] vss_low vss_high
    # The VDD ring wire is the outer one, so the VDD feed stops at it.
    if {$side eq "south"} {
      set vdd_span [list $vdd_low [lindex $vdd_line 1]]
      set vss_span [list $vss_low [lindex $vss_line 1]]
    } else {
      set vdd_span [list [lindex $vdd_line 0] $vdd_high]
      set vss_span [list [lindex $vss_line 0] $vss_high]
    }
    set used [add_feed $vdd_feeds VSS $tm2 $inst {*}$vdd_span $feed {}]
    add_feed $vss_feeds VDD $tm1 $inst {*}$vss_span $feed $used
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
