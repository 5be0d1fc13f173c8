# usage, from the project root:
#   CHECK_DB=build/wge_tile/results/asap7/wge_tile/base/3_place.odb openroad -no_init -exit scripts/check_targets.tcl
# CHECK_FLOW names a settings folder other than flow/<design>, and a DEF
# needs CHECK_LEFS, the technology LEF first.

set failures 0
proc item {name passed text} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# the side of a box that a point lies nearest to
proc nearest_side {x y box} {
  lassign $box x1 y1 x2 y2
  set distances [dict create west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# the side of an instance that carries its signal pins, from their centre
proc pin_side {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
    set x [expr {$x + ($x1 + $x2) / 2}]
    set y [expr {$y + ($y1 + $y2) / 2}]
    incr count
  }
  nearest_side [expr {$x / $count}] [expr {$y / $count}] [box_microns [$inst getBBox]]
}

# the instance and its pins that a net drives, tracing through the cells
# whose names match through (buffers and inverters unless told otherwise)
proc loads_of {net {through {^(BUF|INV|HB)}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $through [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet] $through]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# design
if {[string match *.def $::env(CHECK_DB)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set design [$block getName]
set die [box_microns [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# settings
set flow [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/$design"}]
# The top's settings also set the clock wire parasitics, which need the
# units of a Liberty file. Nothing is timed here.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $flow/setup.tcl
set make_settings [dict create]
set pending [list $flow/config.mk]
while {[llength $pending]} {
  set pending [lassign $pending file]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      lappend pending $included
    } elseif {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set make_settings $name $value
    }
  }
  close $channel
}

# targets
# Utilization counts standard cells and macros over the core, taps and fill
# left out. After placement it may lie 1 point under or 3 points over the
# starting figure, which tie cells and repair buffers raise a little.
# Partitions route signals up to M5 and keep M6 for their supply straps and
# pins, between which the top routes east-west over them.
set targets {
  wge_tile {utilization 54 chains 2 signal_layer M5 supply_layer M6}
  wge_dequant {utilization 52 chains 3 signal_layer M5 supply_layer M6}
  wge_top {utilization {} chains 5 signal_layer M7 supply_layer M9}
}
if {![dict exists $targets $design]} {
  item design 0 "$design is none of [dict keys $targets]"
  exit 1
}
set target [dict get $targets $design]
puts "design $design from $::env(CHECK_DB), settings from $flow"

set layer_order [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_order [$layer getName] [$layer getRoutingLevel]
  }
}

# utilization
set target_utilization [dict get $target utilization]
if {$target_utilization ne ""} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign [box_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set measured [expr {100 * $area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
  set setting [expr {100 * $::floor_utilization}]
  item utilization_setting [expr {abs($setting - $target_utilization) < 0.01}] \
    [format "the outline is sized at %.1f%%, target %d%%" $setting $target_utilization]
  item utilization [expr {$measured >= $target_utilization - 1 && $measured <= $target_utilization + 3}] \
    [format "%.1f%% placed, target %d%% (-1 to +3 points)" $measured $target_utilization]
}

# outline and channels
if {$design eq "wge_top"} {
  set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
  item outline [expr {$ratio >= 1.35 && $ratio <= 1.65}] \
    [format "%.3f x %.3f um, %.2f:1, target about 3:2 (1.35 to 1.65)" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {wge_tile wge_dequant}} {
      lappend partitions [list [$inst getName] [box_microns [$inst getBBox]]]
    }
  }
  set widest 0.0
  set worst ""
  foreach first $partitions {
    foreach second $partitions {
      lassign $first name_a box_a
      lassign $second name_b box_b
      lassign $box_a ax1 ay1 ax2 ay2
      lassign $box_b bx1 by1 bx2 by2
      if {$bx1 >= $ax2 && $by1 < $ay2 && $ay1 < $by2} {
        set gap [expr {$bx1 - $ax2}]
        set between [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
      } elseif {$by1 >= $ay2 && $bx1 < $ax2 && $ax1 < $bx2} {
        set gap [expr {$by1 - $ay2}]
        set between [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
      } else {
        continue
      }
      set nearer 1
      foreach third $partitions {
        if {[lindex $third 0] ni [list $name_a $name_b] && [overlaps [lindex $third 1] $between]} {
          set nearer 0
        }
      }
      if {$nearer && $gap > $widest} {
        set widest $gap
        set worst "$name_a to $name_b"
      }
    }
  }
  item channels [expr {[llength $partitions] == 5 && $widest <= 12.0005}] \
    [format "%d partitions, widest channel %.3f um (%s), at most 12 um" [llength $partitions] $widest $worst]
}

# keep-outs
if {$design eq "wge_top"} {
  set pll [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "npu_pll" ? $inst : [continue]}}] 0]
  lassign [box_microns [$pll getBBox]] pll_x1 pll_y1 pll_x2 pll_y2
  item pll_edge [expr {$die_y2 - $pll_y2 <= 10.0}] [format "the PLL's north side is %.3f um from the die edge, at most 10 um" [expr {$die_y2 - $pll_y2}]]

  set keepout [list [expr {$pll_x1 - $::pll_halo}] [expr {$pll_y1 - $::pll_halo}] [expr {$pll_x2 + $::pll_halo}] [expr {$pll_y2 + $::pll_halo}]]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [box_microns [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  item pll_halo_cells [expr {![llength $intruders]}] \
    "[llength $intruders] cells in the PLL and its $::pll_halo um halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] x1 y1 x2 y2
    lassign $keepout kx1 ky1 kx2 ky2
    if {![$blockage isSoft] && $x1 <= $kx1 && $y1 <= $ky1 && $x2 >= min($kx2, $die_x2) && $y2 >= min($ky2, $die_y2)} {
      set covered 1
    }
  }
  item pll_placement_blockage $covered "a hard placement blockage covers the PLL and its halo"

  # Every point of the keep-out on a 0.5 um raster must lie under a routing
  # blockage on each of M1 to M7, except the signal pin corridor south of the
  # PLL and its own M7 supply pins.
  set corridor {}
  set supply_pins {}
  foreach iterm [$pll getITerms] {
    set box [box_microns [$iterm getBBox]]
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend corridor $box
    } else {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lassign [$pll getLocation] origin_x origin_y
          lappend supply_pins [list [microns [expr {$origin_x + [$geometry xMin]}]] [microns [expr {$origin_y + [$geometry yMin]}]] \
            [microns [expr {$origin_x + [$geometry xMax]}]] [microns [expr {$origin_y + [$geometry yMax]}]]]
        }
      }
    }
  }
  set corridor_x1 [expr {[tcl::mathfunc::min {*}[lmap box $corridor {lindex $box 0}]] - 0.6}]
  set corridor_x2 [expr {[tcl::mathfunc::max {*}[lmap box $corridor {lindex $box 2}]] + 0.6}]
  set corridor_y2 [expr {[tcl::mathfunc::max {*}[lmap box $corridor {lindex $box 3}]] + 0.1}]
  set corridor [list $corridor_x1 [lindex $keepout 1] $corridor_x2 $corridor_y2]

  set obstructions [dict create]
  foreach obstruction [$block getObstructions] {
    dict lappend obstructions [[[$obstruction getBBox] getTechLayer] getName] [box_microns [$obstruction getBBox]]
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set open 0
    for {set x [expr {[lindex $keepout 0] + 0.25}]} {$x < min([lindex $keepout 2], $die_x2)} {set x [expr {$x + 0.5}]} {
      for {set y [expr {[lindex $keepout 1] + 0.25}]} {$y < min([lindex $keepout 3], $die_y2)} {set y [expr {$y + 0.5}]} {
        if {[inside $x $y $corridor]} {
          continue
        }
        set excused [expr {$layer eq "M7" && [llength [lsearch -all -inline -not [lmap pin $supply_pins {inside $x $y [list \
          [expr {[lindex $pin 0] - 0.2}] [expr {[lindex $pin 1] - 0.2}] [expr {[lindex $pin 2] + 0.2}] [expr {[lindex $pin 3] + 0.2}]]}] 0]]}]
        if {$excused} {
          continue
        }
        set blocked 0
        foreach box $boxes {
          if {[inside $x $y $box]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          incr open
        }
      }
    }
    if {$open} {
      lappend open_layers "$layer ($open points)"
    }
  }
  item pll_routing_blockages [expr {![llength $open_layers]}] \
    "M1 to M7 blocked over the PLL and its halo outside the pin corridor[expr {[llength $open_layers] ? ", open on [join $open_layers {, }]" : ""}]"

  # once routed, only the PLL's own nets may run in the corridor
  set pll_nets [lmap iterm [$pll getITerms] {$iterm getNet}]
  set crossing {}
  foreach net [$block getNets] {
    if {$net in $pll_nets || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getGeometry] {
      if {[$shape isVia] || [dict get $layer_order [[$shape getTechLayer] getName]] > 7} {
        continue
      }
      if {[overlaps [box_microns $shape] $keepout]} {
        lappend crossing [$net getName]
        break
      }
    }
  }
  item pll_halo_wires [expr {![llength $crossing]}] \
    "[llength $crossing] other nets routed below M8 over the PLL and its halo[expr {[llength $crossing] ? ": [lrange $crossing 0 4]" : ""}]"
}

# pin sides
switch $design {
  wge_tile {
    set sides {{interfaces south *}}
  }
  wge_dequant {
    set sides {{final_values east lane*_final_*} {lanes_scale_control west *}}
  }
  wge_top {
    set sides {{operand_stream west op_*} {gradient_stream east grad_*} {ring_clocks_reset north {ring_* ref_clk clk_out test_clk rst_n}}
      {test south {test_mode scan_en scan_in* scan_out*}}}
  }
}
set placed_sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  dict set placed_sides [$bterm getName] [nearest_side [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $die]
}
foreach entry $sides {
  lassign $entry interface side patterns
  set wrong {}
  set count 0
  foreach name [dict keys $placed_sides] {
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    incr count
    if {[dict get $placed_sides $name] ne $side} {
      lappend wrong "$name ([dict get $placed_sides $name])"
    }
    dict unset placed_sides $name
  }
  item pins_$interface [expr {$count && ![llength $wrong]}] \
    "$count pins, [expr {$count - [llength $wrong]}] on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# The top's ring, clock and reset pins must lie just west of the PLL's halo,
# within 40 um of it.
if {$design eq "wge_top"} {
  set far {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ring_|ref_clk|clk_out|test_clk|rst_n)} [$bterm getName]]} {
      continue
    }
    set x [microns [[$bterm getBBox] xMin]]
    if {$x > [lindex $keepout 0] || $x < [lindex $keepout 0] - 40.0} {
      lappend far [$bterm getName]
    }
  }
  item pins_beside_halo [expr {![llength $far]}] \
    "ring, clock and reset pins within 40 um west of the PLL halo[expr {[llength $far] ? ", not: [lrange $far 0 4]" : ""}]"
}

# macro orientation
# An SRAM's pin edge must face the logic, that is the core's centre, and the
# SRAM must lie flush with the die edge behind it. At the top, every tile's
# pins face the spine, so the south row is mirrored about x.
set die_centre_x [expr {($die_x1 + $die_x2) / 2}]
set die_centre_y [expr {($die_y1 + $die_y2) / 2}]
set wrong {}
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(fakeram|fakeregfile|wge_tile)} $master]} {
    continue
  }
  incr count
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set side [pin_side $inst]
  set facing [dict get {west east east west south north north south} $side]
  set centre [expr {$side in {west east} ? ($x1 + $x2) / 2 - $die_centre_x : ($y1 + $y2) / 2 - $die_centre_y}]
  set faces_centre [expr {($side in {west south} && $centre > 0) || ($side in {east north} && $centre < 0)}]
  set flush 1
  if {[string match fake* $master]} {
    set behind [dict get [dict create west [expr {$die_x2 - $x2}] east [expr {$x1 - $die_x1}] \
      south [expr {$die_y2 - $y2}] north [expr {$y1 - $die_y1}]] $side]
    set flush [expr {$behind <= 1.0}]
  }
  set mirrored 1
  if {$master eq "wge_tile"} {
    set mirrored [expr {[$inst getOrient] eq ($y1 < $die_centre_y ? "MX" : "R0")}]
  }
  if {!$faces_centre || !$flush || !$mirrored} {
    lappend wrong "[$inst getName] ([$inst getOrient], pins $side)"
  }
}
if {$count} {
  item macro_orientation [expr {![llength $wrong]}] \
    "$count macros, [expr {$count - [llength $wrong]}] facing the logic and flush[expr {[llength $wrong] ? ", not: $wrong" : ""}]"
}
if {$design eq "wge_top"} {
  item pll_orientation [expr {[$pll getOrient] eq "R0" && [pin_side $pll] eq "south"}] \
    "the PLL is [$pll getOrient] with its signal pins on the [pin_side $pll] side"
}

# macro legality and supplies
# Every macro is fixed inside the die on the manufacturing grid and overlaps
# no other, and every supply pin of every instance is on a net.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [box_microns [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set reasons {}
  if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
    lappend reasons "outside the die"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend reasons "off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend reasons [string tolower [$inst getPlacementStatus]]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_microns [$other getBBox]]]} {
      lappend reasons "overlaps [$other getName]"
    }
  }
  if {[llength $reasons]} {
    lappend illegal "[$inst getName] ([join $reasons {, }])"
  }
}
item macro_legality [expr {![llength $illegal]}] \
  "[llength $macros] macros fixed, inside the die and apart[expr {[llength $illegal] ? ", not: [lrange $illegal 0 4]" : ""}]"

set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supply_pins [expr {![llength $open_supplies]}] \
  "[expr {$supply_pins - [llength $open_supplies]}] of $supply_pins supply pins connected[expr {[llength $open_supplies] ? ", open: [lrange $open_supplies 0 4]" : ""}]"

# scan chains
# Each chain in the settings is traced from its scan_in port through the SI
# and output pin of every scan flop to its scan_out port, and through the
# buffers and inverters that port buffering and hold repair put between
# them. At the top, every chain also passes a falling-edge retiming flop
# (DFFLQN, D to QN) after its scan_in port and another before its scan_out
# port, whose output reaches the port through the AND with test_mode. The
# partitions' chains are only passed through, so their ports must reach the
# partition pins through those flops.
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    incr flops
  }
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chains_wanted [dict get $target chains]
item scan_chain_setting [expr {[llength $::scan_chains] == $chains_wanted}] \
  "[llength $::scan_chains] chains in the settings, target $chains_wanted"

proc is_retiming {iterm} {
  expr {[[$iterm getMTerm] getName] eq "D" && [string match DFFL* [[[$iterm getInst] getMaster] getName]]}
}

# The next element of a chain after a net, through buffers and inverters:
# its own scan output port, else a scan input, else a retiming flop. A
# functional output port that a flop in mid-chain also drives does not end
# the chain. After a retiming flop the port may also lie behind an AND.
proc chain_next {net scan_out {through {^(BUF|INV|HB)}}} {
  set flop {}
  set retiming {}
  foreach load [loads_of $net $through] {
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] eq $scan_out} {
        return [list port $load]
      }
    } elseif {[[$load getMTerm] getName] eq "SI" && $flop eq ""} {
      set flop $load
    } elseif {[is_retiming $load] && $retiming eq ""} {
      set retiming $load
    }
  }
  if {$flop ne ""} {
    return [list flop $flop]
  }
  if {$retiming ne ""} {
    return [list retiming $retiming]
  }
  return {none {}}
}

proc output_net {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return "NULL"
}

set retiming_wanted [expr {$design eq "wge_top" ? "1 1" : "0 0"}]
set lengths {}
set broken {}
foreach chain $::scan_chains {
  lassign $chain scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set retiming {0 0}
  set through {^(BUF|INV|HB)}
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_next $net $scan_out $through] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [output_net $object]
    } elseif {$kind eq "retiming" && [lindex $retiming [expr {$length > 0}]] == 0} {
      lset retiming [expr {$length > 0}] 1
      set net [output_net $object]
      if {$length > 0} {
        set through {^(BUF|INV|HB|AND2)}
      }
    } else {
      break
    }
  }
  if {$end eq $scan_out && $retiming eq $retiming_wanted} {
    lappend lengths $length
  } elseif {$end eq $scan_out} {
    lappend broken "$scan_in ([lindex $retiming 0] retiming flops before and [lindex $retiming 1] after $length flops)"
  } else {
    lappend broken "$scan_in ($length flops)"
  }
}
if {![llength $broken]} {
  set stage [expr {$design eq "wge_top" ? ", each with its two retiming flops" : ""}]
  item scan_chains [expr {[llength $lengths] == $chains_wanted}] \
    "[llength $lengths] chains stitched, [join $lengths {, }] scan flops$stage, $scan_flops scan flops of $flops flops"
} else {
  item scan_chains 0 \
    "chains are not stitched: [llength $broken] of [llength $::scan_chains] do not reach their scan_out as set ([join $broken {, }]), $scan_flops scan flops of $flops flops"
}

# the loads behind a net's single retiming flop, through the AND at a scan output
proc retimed_loads {net} {
  set flops [lmap load [loads_of $net] {expr {[string match *dbITerm* $load] && [is_retiming $load] ? $load : [continue]}}]
  if {[llength $flops] != 1} {
    return {}
  }
  loads_of [output_net [lindex $flops 0]] {^(BUF|INV|HB|AND2)}
}

if {$design eq "wge_top"} {
  set missing {}
  set passed 0
  foreach {partition first count} {u_tile0 0 2 u_tile1 2 2 u_tile2 4 2 u_tile3 6 2 u_dequant 8 3} {
    set inst [$block findInst $partition]
    for {set bit 0} {$bit < $count} {incr bit} {
      set port [expr {$first + $bit}]
      set reached [lmap load [retimed_loads [[$block findBTerm "scan_in\[$port\]"] getNet]] {
        expr {[string match *dbITerm* $load] && [$load getInst] eq $inst && [[$load getMTerm] getName] eq "scan_in\[$bit\]" ? 1 : [continue]}}]
      set output [$inst findITerm "scan_out\[$bit\]"]
      set returned [expr {[$output getNet] ne "NULL" && "scan_out\[$port\]" in [lmap load [retimed_loads [$output getNet]] {
        expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]}}]}]
      if {![llength $reached] || !$returned} {
        lappend missing "$partition bit $bit"
      } else {
        incr passed
      }
    }
  }
  item scan_partitions [expr {![llength $missing] && $passed == 11}] \
    "scan ports reach $passed partition chains through their retiming flops, target 11[expr {[llength $missing] ? ", not: [lrange $missing 0 4]" : ""}]"
}

# routing layers
set signal_limit [dict get $target signal_layer]
set supply_limit [dict get $target supply_layer]
set setting [expr {[dict exists $make_settings MAX_ROUTING_LAYER] ? [dict get $make_settings MAX_ROUTING_LAYER] : "M7 (the platform's default)"}]
item routing_layer_setting [expr {[lindex $setting 0] eq $signal_limit}] "MAX_ROUTING_LAYER is $setting, signal layers up to $signal_limit"

set highest_signal 0
set highest_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          set highest_supply [expr {max($highest_supply, [dict get $layer_order [[$shape getTechLayer] getName]])}]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getGeometry] {
      if {![$shape isVia]} {
        set highest_signal [expr {max($highest_signal, [dict get $layer_order [[$shape getTechLayer] getName]])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [dict get $layer_order [[$box getTechLayer] getName]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set highest_supply [expr {max($highest_supply, $level)}]
      } else {
        set highest_signal [expr {max($highest_signal, $level)}]
      }
    }
  }
}
item routing_layers [expr {$highest_signal <= [dict get $layer_order $signal_limit] && $highest_supply <= [dict get $layer_order $supply_limit]}] \
  "signal wires and pins up to M$highest_signal (limit $signal_limit), supply up to M$highest_supply (limit $supply_limit)"

puts "[expr {$failures ? "$failures items failed" : "all items passed"}]"
exit [expr {$failures ? 1 : 0}]
