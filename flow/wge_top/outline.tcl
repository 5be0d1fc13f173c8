# The outline is built around the partitions' abstracts. West to east: the
# distributor strip, two tile columns with a channel between them, a channel,
# and the east column, which holds the dequantizer and the statistics strip
# and is at least wide enough for the PLL, its halo and the clocking logic.
# North to south: a row of tiles, the spine, a row of tiles. Die and core
# coincide, so partitions can sit on the die edge.
foreach name {wge_tile wge_dequant npu_pll} {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    utl::error FLW 1 "no abstract of $name is loaded, so the outline can't be sized"
  }
}
set tile [[ord::get_db] findMaster wge_tile]
set dequant [[ord::get_db] findMaster wge_dequant]
set pll [[ord::get_db] findMaster npu_pll]

set east_width [expr {max([microns [$dequant getWidth]] + $::statistics_strip,
                          [microns [$pll getWidth]] + 2 * $::pll_halo + $::clocking_width)}]
set width [expr {$::distributor_strip + 2 * [microns [$tile getWidth]] + 2 * $::channel + $east_width}]
set height [expr {2 * [microns [$tile getHeight]] + $::spine}]

set width [expr {ceil($width / (4 * $::site_width)) * 4 * $::site_width}]
set height [expr {ceil($height / $::row_height - 1e-6) * $::row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "outline: %.3f x %.3f um (%.2f:1), tile %.3f x %.3f um, dequantizer %.3f x %.3f um" \
  $width $height [expr {$width / $height}] [microns [$tile getWidth]] [microns [$tile getHeight]] \
  [microns [$dequant getWidth]] [microns [$dequant getHeight]]]
