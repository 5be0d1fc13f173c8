set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc on_rows {y} {
  expr {round($y / $::row_height) * $::row_height}
}

# tiles
# Tiles 0 and 2 form the north row and face south. Tiles 1 and 3 are
# mirrored about x, so the pins of all four face the spine between the rows.
lassign [size_of wge_tile] tile_width tile_height
lassign [instances_of wge_tile] tile0 tile1 tile2 tile3
set west_column $::distributor_strip
set east_column [expr {$west_column + $tile_width + $::channel}]
set north_row [expr {$tile_height + $::spine}]
place_macro -macro_name $tile0 -location [list $west_column $north_row] -orientation R0
place_macro -macro_name $tile1 -location [list $west_column 0] -orientation MX
place_macro -macro_name $tile2 -location [list $east_column $north_row] -orientation R0
place_macro -macro_name $tile3 -location [list $east_column 0] -orientation MX

# pll
# The PLL takes the north-east corner with its halo inside the die, so its
# north side lies one halo (6 um) from the die edge.
lassign [size_of npu_pll] pll_width pll_height
set pll [lindex [instances_of npu_pll] 0]
set pll_x [expr {floor(($width - $::pll_halo - $pll_width) / $::site_width) * $::site_width}]
set pll_y [on_rows [expr {$height - $::pll_halo - $pll_height}]]

# The PLL's signal pins are single M5 tracks between obstructions, so the PLL
# moves west by whole sites until they stand on the M5 track grid.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridX] track_origin track_next
set track_step [expr {$track_next - $track_origin}]
set pin_box [lindex [[lindex [[[[ord::get_db] findMaster npu_pll] findMTerm CLK_OUT] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
while {(round($pll_x * $dbu) + $pin_center - $track_origin) % $track_step != 0} {
  set pll_x [expr {$pll_x - $::site_width}]
}
place_macro -macro_name $pll -location [list $pll_x $pll_y] -orientation R0 -exact
set keepout [list [expr {$pll_x - $::pll_halo}] [expr {$pll_y - $::pll_halo}] $width $height]

# dequantizer
# It stands in the east column on the spine, taking partials from the spine
# on its west edge and handing final values to the statistics strip on its
# east edge. It is centred on the spine unless the clocking logic under the
# PLL halo needs the room.
lassign [size_of wge_dequant] dequant_width dequant_height
set dequant [lindex [instances_of wge_dequant] 0]
set dequant_x [expr {$east_column + $tile_width + $::channel}]
set spine_centre [expr {$tile_height + $::spine / 2}]
set dequant_top [expr {min($spine_centre + $dequant_height / 2, [lindex $keepout 1] - $::clocking_width)}]
set dequant_y [on_rows [expr {$dequant_top - $dequant_height}]]
if {$dequant_y > $tile_height || $dequant_y + $dequant_height < $north_row} {
  utl::error FLW 2 "the dequantizer no longer spans the spine: grow the die or shrink the PLL's clearance"
}
place_macro -macro_name $dequant -location [list $dequant_x $dequant_y] -orientation R0

foreach name [list $tile0 $tile1 $tile2 $tile3 $pll $dequant] {
  [$block findInst $name] setPlacementStatus FIRM
}

# pll keep-out
# A hard placement blockage keeps every cell out of the PLL and its halo, and
# the rows there are removed so that no tap or endcap lands in it either.
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set to_dbu [list [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}] \
  [expr {round($keep_x2 * $dbu)}] [expr {round($keep_y2 * $dbu)}]]
odb::dbBlockage_create $block {*}$to_dbu

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $to_dbu 1] || [$box xMax] <= [lindex $to_dbu 0]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {([lindex $to_dbu 0] - $x) / $pitch}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
  }
}

# edge rows
# The rails of the rows on the north and south die edges straddle the edge,
# where pdngen drops their vias, so those two rows are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# pll routing blockages
# No engine net may cross the PLL or its halo below M8. The openings are the
# signal pins' corridors straight south across the halo, and the PLL's own M7
# supply pins, which the M8 straps reach from above.
proc subtract_boxes {box holes} {
  lassign $box x1 y1 x2 y2
  set edges [list $x1 $x2]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom $y1
    foreach hole [lsort -real -index 1 $holes] {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 > $left || $hx2 < $right || $hy2 <= $bottom || $hy1 >= $y2} {
        continue
      }
      if {$hy1 > $bottom} {
        lappend pieces [list $left $bottom $right $hy1]
      }
      set bottom [expr {max($bottom, $hy2)}]
    }
    if {$bottom < $y2} {
      lappend pieces [list $left $bottom $right $y2]
    }
  }
  return $pieces
}

proc pin_shapes {inst pattern} {
  lassign [$inst getLocation] origin_x origin_y
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes [list [[$geometry getTechLayer] getName] [expr {$origin_x + [$geometry xMin]}] \
          [expr {$origin_y + [$geometry yMin]}] [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
      }
    }
  }
  return $shapes
}

set pll_inst [$block findInst $pll]
set signal_pins [pin_shapes $pll_inst {^(REF_CLK|DIV.*|EN|RST|LOCK|CLK_OUT)$}]
# The signal pins' opening is on M5 alone, over the pins and 0.5 um either
# side, from the halo's outer edge to the pins. Every horizontal layer is
# closed there, and M5 takes no wrong-way wires, so a net inside the halo can
# only run straight up its pin's track. In run t11 the opening was on every
# layer, and four DIV nets ran along M4 inside the halo. One opening for each
# pin, 72 or 96 nm either side, left two of them without global-route
# capacity on M5 (run t12, two overflows beside the PLL).
foreach shape $signal_pins {
  if {[lindex $shape 0] ne "M5"} {
    utl::error FLW 14 "PLL signal pin on [lindex $shape 0], where the halo has no opening"
  }
}
set corridor_x1 [tcl::mathfunc::min {*}[lmap shape $signal_pins {lindex $shape 1}]]
set corridor_x2 [tcl::mathfunc::max {*}[lmap shape $signal_pins {lindex $shape 3}]]
set corridor_y2 [tcl::mathfunc::max {*}[lmap shape $signal_pins {lindex $shape 4}]]
set margin [expr {round(0.5 * $dbu)}]
set corridors [list [list [expr {$corridor_x1 - $margin}] [lindex $to_dbu 1] [expr {$corridor_x2 + $margin}] $corridor_y2]]

set supply_holes {}
foreach shape [pin_shapes $pll_inst {^(VDDA|VSS)$}] {
  lassign $shape layer x1 y1 x2 y2
  if {$layer eq "M7"} {
    set clearance [expr {round(0.1 * $dbu)}]
    lappend supply_holes [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
      [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  }
}

foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set holes {}
  if {$layer_name eq "M5"} {
    set holes $corridors
  } elseif {$layer_name eq "M7"} {
    set holes $supply_holes
  }
  foreach piece [subtract_boxes $to_dbu $holes] {
    odb::dbObstruction_create $block $layer {*}$piece
  }
}

# pins
# Operands enter on the west edge beside the distributor and gradients leave
# on the east edge beside the statistics, below the PLL. Ring, clocks and
# rst_n are on the north edge just west of the halo, the clocks nearest to
# it, and the test ports on the south edge under the distributor strip.
set pitch 0.384
set operands [ports_of op_tvalid op_tready op_tlast op_tuser* op_tdata*]
place_pin_row west M4 [expr {($height - $pitch * [llength $operands]) / 2}] $pitch $operands

set gradients [ports_of grad_tvalid grad_tready grad_tlast grad_tuser* grad_tdata*]
set gradient_bottom [expr {$dequant_y + ($dequant_height - $pitch * [llength $gradients]) / 2}]
place_pin_row east M4 [expr {min($gradient_bottom, $keep_y1 - 1.0 - $pitch * [llength $gradients])}] $pitch $gradients

set north [ports_of test_clk clk_out ref_clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*]
place_pin_row north M5 [expr {$keep_x1 - 1.0}] -$pitch $north

place_pin_row south M5 1.0 $pitch [ports_of test_mode scan_en scan_in* scan_out*]
