source [file join [file dirname [info script]] check_report.tcl]

set level [setting CHECK_LEVEL wge_top]
set database [setting CHECK_DB build/$level/results/asap7/$level/base/6_final.odb]
set out_dir [setting CHECK_OUT build/checks]
set planting [expr {[setting PLL_HALO_PLANT 0] ne "0"}]
file mkdir $out_dir
set report_file $out_dir/[expr {$planting ? "pll_halo_planted.rpt" : "pll_halo.rpt"}]
file delete $report_file

set check_name pll_halo

proc microns {dbu} {
  expr {double($dbu) / $::dbu}
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

proc clip {box window} {
  lassign $box x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  list [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] [expr {min($x2, $wx2)}] [expr {min($y2, $wy2)}]
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value $box {microns $value}]
}

# each layer box of a placed via, as {layer x1 y1 x2 y2}
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc shape_box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# design
if {![file exists $database]} {
  give_up "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
say "design [$block getName] from $database"

# pll and keep-out
set plls [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "npu_pll" ? $inst : [continue]}}]
if {[llength $plls] != 1} {
  give_up "[llength $plls] instances of npu_pll, expected one"
}
set pll [lindex $plls 0]
set pll_box [shape_box [$pll getBBox]]
say "[$pll getName] ([$pll getOrient]) at [box_text $pll_box]"

set halo 6.0
set keepout [grow $pll_box [expr {round($halo * $dbu)}]]
say [format "keep-out: the PLL grown by its %.3f um halo, [box_text $keepout]" $halo]

# access margin
# A via dropped on a pin overhangs a minimum-width wire of the pin's layer,
# by up to 15 nm on M5 (the M5 pad of VIA56), so each corridor is the pin
# grown by the largest such overhang among the kit's vias on that layer. The
# PLL's M5 obstruction stands 48 nm off its pins for spacing, which is wider
# than any access needs, so its gaps are not used as the corridors.
proc access_margin {layer} {
  set margin 0
  foreach via [$::tech getVias] {
    set boxes [$via getBoxes]
    if {$layer ni [lmap box $boxes {$box getTechLayer}]} {
      continue
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        set reach [tcl::mathfunc::max [expr {-[$box xMin]}] [expr {-[$box yMin]}] [$box xMax] [$box yMax]]
        set margin [expr {max($margin, $reach - [$layer getWidth] / 2)}]
      }
    }
  }
  return $margin
}

# pin corridors
# A signal net may enter the keep-out only in the corridor straight in front of
# its own pin, from the keep-out's edge to the pin. Supply nets may use only
# their own M7 pins and the V7 cuts that the M8 straps drop onto them.
lassign $pll_box pll_x1 pll_y1 pll_x2 pll_y2
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set corridors [dict create]
set supply_pins [dict create]
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set margin [access_margin $layer]
    lassign [shape_box $rect] x1 y1 x2 y2
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      dict lappend supply_pins $net [list $layer [$layer getUpperLayer] [grow [list $x1 $y1 $x2 $y2] $margin]]
      continue
    }
    if {$y1 == $pll_y1} {
      set corridor [list [expr {$x1 - $margin}] $keep_y1 [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    } elseif {$y2 == $pll_y2} {
      set corridor [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] $keep_y2]
    } elseif {$x1 == $pll_x1} {
      set corridor [list $keep_x1 [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    } elseif {$x2 == $pll_x2} {
      set corridor [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] $keep_x2 [expr {$y2 + $margin}]]
    } else {
      give_up "pin $pin at [box_text [list $x1 $y1 $x2 $y2]] is not on the PLL's edge"
    }
    dict lappend corridors $net $corridor
    say [format "corridor of %s (%s): [box_text $corridor], %.3f um wide" $pin [$net getName] \
      [microns [expr {min([lindex $corridor 2] - [lindex $corridor 0], [lindex $corridor 3] - [lindex $corridor 1])}]]]
  }
}
foreach net [dict keys $supply_pins] {
  say "[$net getName]: [llength [dict get $supply_pins $net]] supply pins"
}
if {![dict size $corridors]} {
  give_up "no signal net reaches the PLL"
}

proc admitted {net layer box} {
  if {[dict exists $::supply_pins $net]} {
    foreach pin [dict get $::supply_pins $net] {
      lassign $pin pin_layer cut_layer pin_box
      if {$layer in [list $pin_layer $cut_layer] && [contains $pin_box $box]} {
        return 1
      }
    }
  }
  if {[dict exists $::corridors $net]} {
    foreach corridor [dict get $::corridors $net] {
      if {[contains $corridor $box]} {
        return 1
      }
    }
  }
  return 0
}

# planted faults
# The self-test moves a buffer into the halo and draws three wires: an engine
# net across the halo, the same net in a pin's corridor, and a PLL net in the
# corridor of a pin that is not its own. Each must be reported by name below.
set plants {}
proc draw {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  lappend ::plants [list wire $net $layer_name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  say "planted: [$net getName] on $layer_name from [format "(%.3f %.3f) to (%.3f %.3f)" \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2]]"
}

if {$planting} {
  set buffer NULL
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
      break
    }
  }
  set engine_net NULL
  if {$buffer ne "NULL"} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        set engine_net [$iterm getNet]
      }
    }
  }
  if {$engine_net eq "NULL" || [dict exists $corridors $engine_net] || [dict size $corridors] < 2} {
    give_up "nothing to plant: no routed buffer output or fewer than two PLL signal nets"
  }

  $buffer setLocation [expr {$keep_x1 + round(1.0 * $dbu)}] [expr {$pll_y1 + round(10.0 * $dbu)}]
  lappend plants [list cell $buffer]
  say "planted: [$buffer getName] ([[$buffer getMaster] getName]) moved to [box_text [shape_box [$buffer getBBox]]]"

  set across_y [expr {$keep_y1 + round(3.0 * $dbu)}]
  draw $engine_net M4 [expr {$keep_x1 - round(1.0 * $dbu)}] $across_y [expr {$keep_x2 + round(1.0 * $dbu)}] $across_y

  lassign [dict keys $corridors] first_net second_net
  lassign [lindex [dict get $corridors $first_net] 0] corridor_x1 corridor_y1 corridor_x2
  set corridor_x [expr {($corridor_x1 + $corridor_x2) / 2}]
  set corridor_bottom [expr {$corridor_y1 - round(0.5 * $dbu)}]
  set corridor_top [expr {$corridor_y1 + round(1.0 * $dbu)}]
  draw $engine_net M5 $corridor_x $corridor_bottom $corridor_x $corridor_top
  draw $second_net M5 $corridor_x $corridor_bottom $corridor_x $corridor_top

  write_db $out_dir/pll_halo_planted.odb
  say "planted database written to $out_dir/pll_halo_planted.odb"
}

# cells
set cell_offenders {}
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set box [shape_box [$inst getBBox]]
  if {[overlaps $box $keepout]} {
    lappend cell_offenders [list $inst "[$inst getName] ([[$inst getMaster] getName]) at [box_text $box]"]
  }
}

# wires below m8
# Only the part of a shape inside the keep-out is judged, because every wire
# to a PLL pin starts outside the halo and crosses its edge.
set top_number [[$tech findLayer M8] getNumber]
proc checked {layer} {
  expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getNumber] < $::top_number}
}

set net_offenders [dict create]
set shapes_checked 0
set shapes_admitted 0
proc judge {net layer box} {
  if {![checked $layer] || ![overlaps $box $::keepout]} {
    return
  }
  set box [clip $box $::keepout]
  incr ::shapes_checked
  if {[admitted $net $layer $box]} {
    incr ::shapes_admitted
  } else {
    dict lappend ::net_offenders $net [list $layer $box]
  }
}

set signal_shapes 0
set special_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr special_shapes
      if {![overlaps [shape_box $sbox] $keepout]} {
        continue
      }
      if {[$sbox isVia]} {
        foreach entry [via_boxes $sbox] {
          judge $net [lindex $entry 0] [lrange $entry 1 4]
        }
      } else {
        judge $net [$sbox getTechLayer] [shape_box $sbox]
      }
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        incr signal_shapes
        set shape [$path_shape cget -shape]
        if {![overlaps [shape_box $shape] $keepout]} {
          continue
        }
        if {[$shape isVia]} {
          foreach entry [via_boxes $shape] {
            judge $net [lindex $entry 0] [lrange $entry 1 4]
          }
        } else {
          judge $net [$shape getTechLayer] [shape_box $shape]
        }
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        judge $net [$box getTechLayer] [shape_box $box]
      }
    }
  }
}
say "decoded $signal_shapes signal wire shapes and $special_shapes special wire shapes"
say "$shapes_checked shapes below M8 over the keep-out, $shapes_admitted of them the PLL's own in their corridors or on their supply pins"

# results
set failed 0
say "cells in the keep-out: [llength $cell_offenders]"
foreach offender [lrange $cell_offenders 0 19] {
  say "  [lindex $offender 1]"
}
if {[llength $cell_offenders]} {
  set failed 1
}

set offending_shapes 0
foreach shapes [dict values $net_offenders] {
  incr offending_shapes [llength $shapes]
}
say "nets over the keep-out below M8: [dict size $net_offenders] ($offending_shapes shapes)"
foreach net [lrange [dict keys $net_offenders] 0 19] {
  set owner [expr {[dict exists $corridors $net] ? ", the PLL's own outside its pin corridor" : ""}]
  say "  [$net getName]$owner: [llength [dict get $net_offenders $net]] shapes"
  foreach shape [lrange [dict get $net_offenders $net] 0 4] {
    say "    [[lindex $shape 0] getName] [box_text [lindex $shape 1]]"
  }
}
if {[dict size $net_offenders]} {
  set failed 1
}

say "[expr {$failed ? "FAIL" : "PASS"}] pll_halo: [llength $cell_offenders] cells and [dict size $net_offenders] nets in the PLL keep-out"
if {!$planting} {
  finish $failed
}

# self-test verdict
set missed 0
foreach plant $plants {
  if {[lindex $plant 0] eq "cell"} {
    set inst [lindex $plant 1]
    set caught [expr {$inst in [lmap offender $cell_offenders {lindex $offender 0}]}]
    set name "cell [$inst getName]"
  } else {
    lassign $plant kind net layer_name x y
    set caught 0
    if {[dict exists $net_offenders $net]} {
      foreach shape [dict get $net_offenders $net] {
        if {[[lindex $shape 0] getName] eq $layer_name && [contains [lindex $shape 1] [list $x $y $x $y]]} {
          set caught 1
        }
      }
    }
    set name "[$net getName] on $layer_name"
  }
  say "[expr {$caught ? "caught" : "MISSED"}]: planted $name"
  if {!$caught} {
    set missed 1
  }
}
say "[expr {$missed ? "FAIL" : "PASS"}] pll_halo self-test: [llength $plants] planted faults, [expr {$missed ? "not all" : "all"}] reported"
finish $missed
