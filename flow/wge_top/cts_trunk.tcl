# Chains of BUFx16f every 65 um from the partition trunk's root net to each
# partition's clock pin, along the channels (see cts_finish.tcl). On the
# placed top they reached the far tiles' pins at 366 ps from the PLL output,
# against 397 ps with BUFx12 every 50 um and 372 ps with BUFx24 every 80 um. Needs root_x, root_y
# (microns) and the partition pins joined to one net driven from the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    wge_tile {lappend tiles [box_um [$inst getBBox]]}
    wge_dequant {set dequant_box [box_um [$inst getBBox]]}
  }
}
# the spine lies between the tile rows, the channel between the east tile
# column and the dequantizer
set row_top [tcl::mathfunc::min {*}[lmap box $tiles {expr {[lindex $box 1] > 1.0 ? [lindex $box 1] : 1e9}}]]
set row_bottom [tcl::mathfunc::max {*}[lmap box $tiles {expr {[lindex $box 1] < 1.0 ? [lindex $box 3] : -1e9}}]]
set spine_y [expr {($row_top + $row_bottom) / 2.0}]
set column_edge [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
set channel_x [expr {($column_edge + [lindex $dequant_box 0]) / 2.0}]
utl::report [format "partition trunk: root (%.1f, %.1f), channel x %.1f, spine y %.1f" $root_x $root_y $channel_x $spine_y]

set ::trunk_spacing 65.0
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      set f [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}
set chain_buffers 0
foreach entry $::partition_clocks {
  lassign $entry inst master
  set pin $inst/clk
  lassign [box_um [[[$block findInst $inst] findITerm clk] getBBox]] x1 y1 x2 y2
  set pin_x [expr {($x1 + $x2) / 2.0}]
  set pin_y [expr {($y1 + $y2) / 2.0}]
  if {$master eq "wge_dequant"} {
    set points [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $pin_y] [list $pin_x $pin_y]]
  } else {
    set points [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $spine_y] \
                     [list $pin_x $spine_y] [list $pin_x $pin_y]]
  }
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {int(($length - 5.0) / $::trunk_spacing)}]
  set name [string map {/ _} $inst]
  for {set k 1} {$k <= $count} {incr k} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $net -load_pins [get_pins $pin] \
      -location [point_along $points [expr {$k * $::trunk_spacing}]] -buffer_name ${name}_clock_trunk_$k
    incr chain_buffers
  }
  utl::report [format "partition trunk to %s: %.0f um, %d buffers" $inst $length $count]
}
