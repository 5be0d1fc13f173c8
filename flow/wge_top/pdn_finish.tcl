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
# Rails: the follow-pin rail on the row edge at y 185.49 um, where the rows
# under the PLL's keep-out are cut, ran across the whole die, through tiles 0
# and 2 (run t11: VDD to VSS through them, and 4 shorts to their M2
# obstruction at sign-off). Every M1 or M2 rail piece over a partition is
# cut out here.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {wge_tile wge_dequant}} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rails_cut 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set pieces [list [list [$box xMin] [$box xMax]]]
      set hit 0
      foreach area $partition_boxes {
        lassign $area x1 y1 x2 y2
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece a b
          if {$b <= $x1 || $a >= $x2} {
            lappend kept $piece
            continue
          }
          set hit 1
          if {$a < $x1} {
            lappend kept [list $a $x1]
          }
          if {$b > $x2} {
            lappend kept [list $x2 $b]
          }
        }
        set pieces $kept
      }
      if {!$hit} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece a b
        odb::dbSBox_create $wire $layer $a $y1 $b $y2 $shape
      }
      incr rails_cut
    }
  }
}
utl::report "rail pieces cut at the partitions: $rails_cut"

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
