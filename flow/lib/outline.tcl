# The core is sized from the netlist at the level's starting utilization,
# with every flop counted at the area of the scan flop that replaces it
# after the floorplan. The height is set by the level's setup and the width
# follows.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die height is a multiple of 2.16 um, which holds whole rows (0.27 um)
# and keeps a macro's M4 pins on track (0.048 um) when it touches the top
# edge as well as the bottom. The core stands one row inside the die, so the
# outermost rails keep their vias, and macros still touch the die edge.
set margin 0.270
set height [expr {round($::floor_height / 2.16) * 2.16}]
set core_height [expr {$height - 2 * $margin}]
set core_width [expr {($cell_area + $macro_area) / $::floor_utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
set width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
