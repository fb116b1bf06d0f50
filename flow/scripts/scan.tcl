# ---------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# ---------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

load_checkpoint 2_floorplan

# ---------------------------------------------------------------------------
# Scan enable and the shift-data tie
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set enable_pad [$block findInst u_pad_scan_en]
if {$enable_pad eq "NULL"} { fail "scan: no pad u_pad_scan_en" }
set scan_enable [[$enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} { fail "scan: the scan_en pad drives no net" }

# Shift data stays tied low until the chains are stitched after placement.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master u_scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# The flops are unplaced here, so each is rebuilt from its scan twin under the
# same name with the same connections, plus SCE and SCD.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master_name -> flop]} continue
  set scan_master [[ord::get_db] findMaster sg13g2_s$flop]
  if {$scan_master eq "NULL"} { fail "scan: no scan twin for $master_name" }
  set name [$inst getName]
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { lappend pins [[$term getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}

# Any flop left without a scan input fails the stage
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} { incr plain }
}
if {$plain} { fail "scan: $plain flops are not scan flops" }
puts "scan: $swapped flops swapped, SCE on [$scan_enable getName]"

set report [open $reports/scan_swap.txt w]
puts $report "flops swapped    $swapped"
puts $report "scan enable net  [$scan_enable getName]"
close $report

read_constraints
check_constraints scan
save_checkpoint 3_scan
