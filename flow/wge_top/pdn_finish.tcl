# The M6 routing blockages over the partitions served only to keep the top's
# own M6 straps off them while the grid was drawn (flow/wge_top/pdn.tcl).
# The top's signal nets cross the partitions on M6, between their supply
# pins, so the blockages go again. The check below fails the stage if a top
# M6 strap still overlaps a partition, or if a partition got no M6 to M7
# via on its supply pins.
set block [ord::get_db_block]
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {wge_tile wge_dequant}} {
    continue
  }
  set outline [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![boxes_overlap $box $outline]} {
          continue
        }
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M6"} {
            utl::error FLW 11 "a top $net strap on M6 overlaps [$inst getName]"
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      utl::error FLW 12 "[$inst getName] has no M6 to M7 via on its $net pins"
    }
    utl::report "[$inst getName]: $vias M6 to M7 vias on $net"
  }
}
