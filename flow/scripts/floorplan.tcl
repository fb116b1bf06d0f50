# ---------------------------------------------------------------------------
# floorplan.tcl : die, pad ring, SRAM tiles and L-shaped core
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design sqm_chip
read_constraints
check_constraints floorplan

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# Standard-cell area as placed, with every flop already counted as its scan
# twin, since the swap follows this stage and must not move utilization.
set cell_area 0.0
set flop_count 0
foreach inst [get_cells *] {
  set master [get_property [get_property $inst liberty_cell] name]
  if {[string match sg13g2_IOPad* $master] || $master eq $sram_cell} continue
  set area [get_property [get_property $inst liberty_cell] area]
  if {[regexp {^sg13g2_(dfrbp.*)$} $master -> flop]} {
    set area [get_property [get_lib_cells */sg13g2_s$flop] area]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]

# Three tiles stacked along the west edge fix the core height.
set tile_h [expr {2 * $sram_h + 2 * $macro_halo + $band_height}]
set stack_h [expr {3 * $tile_h + 4 * $macro_halo + $channel_01 + $channel_12}]
set core_h [expr {ceil($stack_h / $row_height) * $row_height}]

# Free area: core less SRAMs, halos and the notch. Three macros are flush
# with two core edges and five with one, which saves their halos there.
set sram_area [expr {8 * $sram_w * $sram_h}]
set flush_two [expr {($sram_w + $macro_halo) * ($sram_h + $macro_halo) - $sram_w * $sram_h}]
set flush_one [expr {($sram_w + $macro_halo) * ($sram_h + 2 * $macro_halo) - $sram_w * $sram_h}]
set halo_area [expr {3 * $flush_two + 5 * $flush_one}]
set free_area [expr {$cell_area * $place_growth / $target_util}]
set core_w [expr {($free_area + $sram_area + $halo_area) / ((1.0 - $notch_share) * $core_h)}]
if {[info exists ::env(CORE_WIDTH)]} { set core_w $::env(CORE_WIDTH) }
set core_w [expr {ceil($core_w / $site_width) * $site_width}]
puts [format "core: %.2f x %.2f um for %.0f um2 of cells (%d flops as scan flops)" \
        $core_w $core_h $cell_area $flop_count]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# The pad sides set the height and the core sets the width, each at least
# as large as the other needs.
set ring_offset_die [expr {$bond_pad + $seal_margin}]
proc side_length {names} {
  set count [llength $names]
  return [expr {$count * $::pad_pitch + ($count + 1) * $::pad_gap_min}]
}
set inner_w [expr {max(max([side_length $pads(south)], [side_length $pads(north)]), $core_w + 2 * $core_channel)}]
set inner_h [expr {max(max([side_length $pads(west)], [side_length $pads(east)]), $core_h + 2 * $core_channel)}]
set die_w [expr {ceil((2 * ($ring_offset_die + $pad_depth) + $inner_w) / 10.0) * 10.0}]
set die_h [expr {ceil((2 * ($ring_offset_die + $pad_depth) + $inner_h) / 10.0) * 10.0}]
set core_x [expr {round(($die_w - $core_w) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_h - $core_h) / 2.0 / $row_height) * $row_height}]
puts [format "die: %.0f x %.0f um, core at (%.2f %.2f)" $die_w $die_h $core_x $core_y]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal3 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
foreach layer {Metal2 Metal4} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset_die

# Pads spread evenly along each side, in the order of the settings
set block [ord::get_db_block]
set placed {}
foreach {side row} {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH} {
  set span [expr {($side in {west east} ? $die_h : $die_w) - 2 * ($ring_offset_die + $corner_size)}]
  set count [llength $pads($side)]
  set gap [expr {($span - $count * $pad_pitch) / ($count + 1)}]
  set index 0
  foreach name $pads($side) {
    if {[$block findInst $name] eq "NULL"} { fail "pad $name of the $side side is not in the netlist" }
    set start [expr {$ring_offset_die + $corner_size + $gap + $index * ($pad_pitch + $gap)}]
    place_pad -row $row -location [expr {floor($start)}] $name
    lappend placed $name
    incr index
  }
}
foreach inst [pad_instances] {
  if {[$inst getName] ni $placed} { fail "pad [$inst getName] has no side in the settings" }
}

# Supply nets, before abutment joins the pad rails
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $pad_corner
foreach row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
global_connect
remove_io_rows

# Chip ports sit on their pads' bond pins. The bond pin has the same strip
# on every metal, and the port takes the one on the top signal layer, since
# no signal may lie above it.
place_io_terminals [get_pins u_pad_*/pad]
set port_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $port_layer} continue
      odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbBox_destroy $box
    }
  }
}

# Supply ports on the bond pins of the supply pads, on TopMetal2, so that
# each supply net is fed where its bond wires land
set supply_layer [[ord::get_db_tech] findLayer TopMetal2]
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
foreach inst [pad_instances] {
  if {![dict exists $supply_pins [[$inst getMaster] getName]]} continue
  set pin [dict get $supply_pins [[$inst getMaster] getName]]
  set net [[$inst findITerm $pin] getNet]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set transform [$inst getTransform]
  set found 0
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] != 0 || [$box getTechLayer] ne $supply_layer} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $supply_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
      incr found
    }
  }
  if {!$found} { fail "floorplan: [$inst getName] has no bond pin on TopMetal2" }
}

# ---------------------------------------------------------------------------
# SRAM tiles
# ---------------------------------------------------------------------------
# Macro pins lie on the bottom edge. The lower macro of each tile is mirrored
# (MX) so its pins face up into the datapath band, the upper one keeps R0.
proc snap {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

set core_x1 [expr {$core_x + $core_w}]
set core_y1 [expr {$core_y + $core_h}]
set pair    [expr {$sram_h + 2 * $macro_halo + $band_height}]
lassign $lane_column first second third
set lane_y($first)       $core_y
set lane_y($second)      [expr {$core_y + $tile_h + 2 * $macro_halo + $channel_01}]
set lane_y($lane_corner) $core_y
set lane_x($first)       $core_x
set lane_x($second)      $core_x
set lane_x($third)       $core_x
set lane_x($lane_corner) [expr {$core_x1 - $sram_w}]

set pair_rows [expr {ceil($pair / $row_height) * $row_height}]
set srams [sram_instances]
if {[dict size $srams] != 4} { fail "expected SRAMs of 4 lanes, found [dict size $srams]" }
set macro_plan {}
foreach lane [concat $lane_column $lane_corner] {
  set x [expr {$core_x + [snap [expr {$lane_x($lane) - $core_x}] $site_width]}]
  if {$lane == $third} {
    set y_high [expr {$core_y + [snap [expr {$core_y1 - $sram_h - $core_y}] $row_height]}]
    set y_low  [expr {$y_high - $pair_rows}]
  } else {
    set y_low  [expr {$core_y + [snap [expr {$lane_y($lane) - $core_y}] $row_height]}]
    set y_high [expr {$y_low + $pair_rows}]
  }
  foreach {side y} [list i $y_low q $y_high] {
    set orient [dict get $macro_orient $side]
    set inst [dict get $srams $lane $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend macro_plan [$inst getName] $orient
  }
}

# Rows stop a halo short of every macro, and a hard blockage over each halo
# keeps global placement out as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat {*}[dict values [dict map {lane sides} $srams {dict values $sides}]]] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x, [um [$box xMin]] - $macro_halo)}] [expr {max($core_y, [um [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [um [$box xMax]] + $macro_halo)}] [expr {min($core_y1, [um [$box yMax]] + $macro_halo)}]]
}

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------
# No rows, cells or wires in the notch: its rows are cut back, and a hard
# blockage and obstructions on every layer keep later steps out.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y0 || [$box xMax] <= $notch_x0} continue
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set name   [$row getName]
  set sites  [expr {($notch_x0 - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
create_blockage -region [list [um $notch_x0] [um $notch_y0] [um $notch_x1] [um $notch_y1]]

# Nets between the readout and the lanes turn around the notch's south-west
# corner, whose gcells the notch already half fills. A band without cells
# along its west and south edges leaves those gcells to the wires.
create_blockage -region [list [expr {[um $notch_x0] - $notch_channel}] [expr {[um $notch_y0] - $notch_channel}] \
  [um $notch_x0] [um $notch_y1]]
create_blockage -region [list [um $notch_x0] [expr {[um $notch_y0] - $notch_channel}] \
  [um $notch_x1] [um $notch_y0]]
foreach layer_name $all_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Soft blockages keep the placer out of the channels between tiles, so their
# mouths stay routable. The channel between lanes 0 and 1 carries the sample
# bus from the west pads to the FIFO.
foreach {lower upper} [list $first $second $second $third] {
  set low  [[dict get $srams $lower q] getBBox]
  set high [[dict get $srams $upper i] getBBox]
  if {[$high yMin] - [$low yMax] <= 2 * [dbu $macro_halo]} continue
  create_blockage -soft -region [list [um [$low xMin]] [um [expr {[$low yMax] + [dbu $macro_halo]}]] \
    [um [expr {[$low xMax] + [dbu $macro_halo]}]] [um [expr {[$high yMin] - [dbu $macro_halo]}]]]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros floorplan
set orient_file [open $reports/macro_orientation.txt w]
foreach {name orient} $macro_plan { puts $orient_file "$name $orient" }
close $orient_file
report_design_area
save_checkpoint 2_floorplan
