# supplies
# The PLL's VSS joins the core ground. Its VDDA is a net of its own, fed only
# from two bumps of its own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]
set pll [$block findInst [lindex [instances_of npu_pll] 0]]
set pll_box [$pll getBBox]
set pll_x1 [microns [$pll_box xMin]]
set pll_y1 [microns [$pll_box yMin]]
set pll_x2 [microns [$pll_box xMax]]
set pll_y2 [microns [$pll_box yMax]]

# bumps
# VDD bumps stand on a 50 um grid and VSS bumps on the same grid moved by
# half a pitch in both axes, so the sites form a 25 um lattice centred on the
# die. The VDDA bumps take the lattice's half-pitch columns: one over the
# PLL and one beside its halo, in the lattice row nearest the PLL's centre.
# Lattice bumps whose pads would touch theirs are left out.
set half_pitch [expr {$::bump_pitch / 2}]
set columns [expr {int(($width - $::bump_pad) / $half_pitch) + 1}]
set rows [expr {int(($height - $::bump_pad) / $half_pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $half_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $half_pitch) / 2}]

set pll_row [expr {min($rows - 1, round((($pll_y1 + $pll_y2) / 2 - $y0) / $half_pitch))}]
set analog_y [expr {$y0 + $pll_row * $half_pitch}]
set over_x [expr {$x0 + $half_pitch / 2 + round((($pll_x1 + $pll_x2) / 2 - $x0 - $half_pitch / 2) / $half_pitch) * $half_pitch}]
set beside_x [expr {$x0 + $half_pitch / 2 + floor(($pll_x1 - $::pll_halo - $::bump_pad / 2 - $x0 - $half_pitch / 2) / $half_pitch) * $half_pitch}]
set bumps [list [list VDDA $over_x $analog_y] [list VDDA $beside_x $analog_y]]

for {set row 0} {$row < $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set x [expr {$x0 + $column * $half_pitch}]
    set y [expr {$y0 + $row * $half_pitch}]
    if {$row == $pll_row && (abs($x - $over_x) < $::bump_pad || abs($x - $beside_x) < $::bump_pad)} {
      continue
    }
    lappend bumps [list [expr {$row % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# M8 and M9 straps may be at most 2 um wide, so VDD and VSS run on each of
# them in bundles of straps 1.6 um wide. On M9 a bundle is five straps 4.99
# um apart, centred (within 0.05 um) under each column of the net's bumps;
# on M8 it is three straps 4.16 um apart, VDD's centred on every bump row
# and VSS's halfway between the rows. One M9 strap under each bump column
# and one M8 strap for each net and row, as first drawn, left the top's
# drop at several times its share: scripts/ir_spread.tcl on run e1's
# floorplan read 6.64% on VSS with single straps and 1.46% with these
# bundles, against 1.7%.
set strap 1.6
set m9_step 4.99
set m8_step 4.16

# The sign-off feeds each bump over its pad on the M9 straps beneath it, so
# the feed points are written out for the power settings: five along each
# strap of the bundle that lies under the 16 um pad (the middle three).
# VDDA keeps a single strap under each of its bumps.
set feeds [dict create]
foreach bump $bumps {
  lassign $bump net x y
  foreach offset [expr {$net eq "VDDA" ? {0} : {-1 0 1}}] {
    foreach step {-8 -4 0 4 8} {
      dict lappend feeds $net [format {["M9", %.3f, %.3f]} [expr {$x + $offset * $m9_step}] \
        [expr {$y + $step * $::bump_pad / 16}]]
    }
  }
}
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# written by flow/wge_top/pdn.tcl: feed points under each bump's pad"
puts $file "\[power\]"
dict for {net points} $feeds {
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
utl::report [format "bumps: %d VDD, %d VSS, VDDA at (%.3f, %.3f) and (%.3f, %.3f)" \
  [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] \
  $over_x $analog_y $beside_x $analog_y]

# pll supply straps
# VDDA gets an M9 strap under each of its bumps and M8 straps across the PLL,
# between M8 straps of VSS that reach its VSS pins. They are drawn before the
# grid, which then keeps clear of them and adds the vias.
proc draw_strap {net layer x1 y1 x2 y2} {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

foreach x [list $over_x $beside_x] {
  draw_strap VDDA M9 [expr {$x - $strap / 2}] [expr {$pll_y1 - $::pll_halo}] [expr {$x + $strap / 2}] $height
}
set pitch 5.0
set net VDDA
for {set y [expr {$pll_y1 + 2.0}]} {$y + $strap < $pll_y2 - 1.0} {set y [expr {$y + $pitch}]} {
  draw_strap $net M8 [expr {$beside_x - $strap / 2}] $y $pll_x2 [expr {$y + $strap}]
  set net [expr {$net eq "VDDA" ? "VSS" : "VDDA"}]
}

# core grid
# Rails and the M5 and M6 straps match the partitions'. M7 crosses the
# partitions to reach their M6 supply pins, and M8 and M9 carry the bumps'
# current, with every M9 bundle under a column of its own net's bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
# A stripe's offset places its centre line, and each bundle is one stripe
# pattern with its net named once for each strap. A pattern of two VSS
# straps along the south edge stands in for the bundle that would lie
# half across it, so that the south rows of the tiles reach VSS on M8
# within a few um, as the north rows do.
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$m8_step - $strap}] -pitch $half_pitch \
  -offset [expr {$y0 - $m8_step}] -nets {VDD VDD VDD VSS VSS VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$m8_step - $strap}] -pitch $height \
  -offset [expr {$y0 - $half_pitch / 2}] -nets {VSS VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$m9_step - $strap}] -pitch $::bump_pitch \
  -offset [expr {$x0 - 2 * $m9_step}] -nets {VDD VDD VDD VDD VDD VSS VSS VSS VSS VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's default pitch break the spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the rule deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps, joined from the M7 straps that cross them.
# Their abstracts leave M6 open for the top's signal nets, so the top's own
# M6 straps are kept off them by M6 routing blockages over the partitions
# while the grid is drawn (else they ran across the partitions' pins of the
# other net); flow/wge_top/pdn_finish.tcl removes the blockages again.
set ::partition_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {wge_tile wge_dequant}} {
    set box [$inst getBBox]
    lappend ::partition_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wge_tile wge_dequant}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# pll
# The grid keeps M1 to M7 out of the PLL and its halo, and its M8 straps
# reach down only onto the PLL's own M7 supply pins.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances [$pll getName] \
  -halo [list $::pll_halo $::pll_halo $::pll_halo $::pll_halo] -obstructions {M1 M2 M3 M4 M5 M6 M7}
add_pdn_connect -grid pll -layers {M7 M8}
