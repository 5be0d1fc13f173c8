# Repair buffers over the partitions, before legalization. Sourced by
# cts_finish.tcl (the clock tree stage's repair) and route_prepare.tcl (the
# global route stage's repair), with ::unplaced_db naming the database that
# is kept if legalization fails.
#
# In runs t8 and t9 the same 18 hold buffers found no place: the resizer had
# put them over tile 2 (x 175 to 177 um, y 154 to 166 um), beside drivers on
# nets that cross it, and the nearest row is further than the legalizer's
# reach. Before legalization, every hold buffer over a partition or the PLL
# is moved to the nearest point outside it that lies inside the die (a point
# past the die's edge is not a choice, so a buffer is never clamped back
# over the macro). If legalization still fails, the hold buffers that are
# still over a macro or a placement blockage are removed (their paths stay
# among the listed hold misses) and it runs once more. The global route
# stage's slew repair does the same with its buffers (run d1: wire7249, a
# BUFx16f over tile 2), so every placed buffer is treated alike.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
proc hold_buffers_over_macros {} {
  set found {}
  set boxes [macro_boxes]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        || ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend found [list $inst $area]
        break
      }
    }
  }
  return $found
}
# {x y cost} of the four points just past the macro's edges that lie inside
# the die, nearest first
proc hold_buffer_options {inst area die} {
  lassign $area x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set options {}
  foreach option [list [list [expr {$x1 - $width}] $y [expr {$x - $x1 + $width}]] \
                       [list $x2 $y [expr {$x2 - $x}]] \
                       [list $x [expr {$y1 - $height}] [expr {$y - $y1 + $height}]] \
                       [list $x $y2 [expr {$y2 - $y}]]] {
    lassign $option new_x new_y
    if {$new_x >= [$die xMin] && $new_x + $width <= [$die xMax] &&
        $new_y >= [$die yMin] && $new_y + $height <= [$die yMax]} {
      lappend options $option
    }
  }
  lsort -integer -index 2 $options
}
proc move_hold_buffers_off_macros {} {
  set die [[ord::get_db_block] getDieArea]
  set moved 0
  foreach entry [hold_buffers_over_macros] {
    lassign $entry inst area
    set options [hold_buffer_options $inst $area $die]
    if {![llength $options]} {
      continue
    }
    lassign [lindex $options 0] new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  return $moved
}
rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  set moved [move_hold_buffers_off_macros]
  if {$moved} {
    utl::report "hold buffers moved off the macros before legalization: $moved"
  }
  if {![catch {stock_detailed_placement {*}$args} message]} {
    return
  }
  write_db $::unplaced_db
  set stranded [lmap entry [hold_buffers_over_macros] {[lindex $entry 0] getName}]
  if {![llength $stranded]} {
    error $message
  }
  utl::warn FLW 13 "legalization failed; removing [llength $stranded] hold buffers over macros: [lrange $stranded 0 19]"
  remove_buffers {*}$stranded
  stock_detailed_placement {*}$args
}
