proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set levels [setting CHECK_LEVEL {wge_tile wge_dequant wge_top}]
set stage [setting CHECK_STAGE 6_final]
set build [setting CHECK_BUILD build]
set out_dir [setting CHECK_OUT build/checks]
file mkdir $out_dir
set report_file $out_dir/area_report.rpt
file delete $report_file

# The SLVT share is judged by cell count, as the specification counts it, and
# the area share is reported beside it.
set slvt_limit [setting SLVT_LIMIT 32]
set channel_limit [setting CHANNEL_LIMIT 12.0]

set lines {}
proc say {text} {
  puts $text
  lappend ::lines $text
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc microns_box {box} {
  set dbu [$::block getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

proc box_of {object} {
  microns_box [$object getBBox]
}

proc clip {box limits} {
  lassign $box x1 y1 x2 y2
  lassign $limits lx1 ly1 lx2 ly2
  set clipped [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
  expr {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3] ? $clipped : {}}
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  expr {($x2 - $x1) * ($y2 - $y1)}
}

# area covered by a list of boxes, overlaps counted once
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span bottom upper
      set bottom [expr {max($bottom, $top)}]
      if {$upper > $bottom} {
        set covered [expr {$covered + $upper - $bottom}]
        set top $upper
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# gap between two facing boxes that no other box crosses, as {axis width}
proc facing_gap {a b others} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 && $by1 < $ay2 && $ay1 < $by2} {
    set between [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    set gap [list x [expr {$bx1 - $ax2}]]
  } elseif {$by1 >= $ay2 && $bx1 < $ax2 && $ax1 < $bx2} {
    set between [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    set gap [list y [expr {$by1 - $ay2}]]
  } else {
    return {}
  }
  foreach other $others {
    if {[clip $other $between] ne "" && [box_area [clip $other $between]] > 0} {
      return {}
    }
  }
  return $gap
}

foreach level $levels {
  set database $build/$level/results/asap7/$level/base/$stage.odb
  if {[llength $levels] == 1} {
    set database [setting CHECK_DB $database]
  }
  say ""
  say "level $level from $database"
  if {![file exists $database]} {
    say "  no database"
    fail "$level: no database at $database"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [microns_box [$block getCoreArea]]

  # cells by threshold voltage
  # Fill, decap and tap cells carry no logic and are left out of every
  # figure below.
  set count [dict create lvt 0 rvt 0 slvt 0 other 0]
  set area [dict create lvt 0.0 rvt 0.0 slvt 0.0 other 0.0]
  set physical [dict create fill_decap 0 tap 0]
  set macros {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      lappend macros $inst
      set clipped [clip [box_of $inst] $core]
      if {$clipped ne ""} {
        set macro_area [expr {$macro_area + [box_area $clipped]}]
      }
      continue
    }
    if {$type eq "CORE_SPACER"} {
      dict incr physical fill_decap
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict incr physical tap
      continue
    }
    if {![string match CORE* $type]} {
      continue
    }
    set vt other
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      set vt [dict get {L lvt R rvt SL slvt} $suffix]
    }
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set cell_area [tcl::mathop::+ {*}[dict values $area]]
  say [format "  %-6s %8s %7s %12s %7s" vt cells share area_um2 share]
  foreach vt {lvt rvt slvt other} {
    say [format "  %-6s %8d %6.1f%% %12.1f %6.1f%%" $vt [dict get $count $vt] [percent [dict get $count $vt] $cells] \
      [dict get $area $vt] [percent [dict get $area $vt] $cell_area]]
  }
  say [format "  %-6s %8d %7s %12.1f" total $cells "" $cell_area]
  say "  left out: [dict get $physical fill_decap] fill and decap cells, [dict get $physical tap] tap cells, [llength $macros] macros"
  set slvt_share [percent [dict get $count slvt] $cells]
  set slvt_verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
  say [format "  %s slvt share %.1f%% of cells (%.1f%% of cell area), limit %s%% of cells" \
    $slvt_verdict $slvt_share [percent [dict get $area slvt] $cell_area] $slvt_limit]
  if {$slvt_verdict eq "FAIL"} {
    fail [format "$level: slvt share %.1f%% over %s%%" $slvt_share $slvt_limit]
  }
  if {$cells == 0} {
    fail "$level: no standard cells"
  }

  # utilization
  # Macro boxes are clipped to the core. The free area also leaves out hard
  # placement blockages, such as the PLL keep-out at the top.
  set core_area [box_area $core]
  set taken {}
  foreach inst $macros {
    set clipped [clip [box_of $inst] $core]
    if {$clipped ne ""} {
      lappend taken $clipped
    }
  }
  foreach blockage [$block getBlockages] {
    set clipped [clip [box_of $blockage] $core]
    if {![$blockage isSoft] && $clipped ne ""} {
      lappend taken $clipped
    }
  }
  set free_area [expr {$core_area - [union_area $taken]}]
  say [format "  core %.3f x %.3f um, %.1f um2, macros %.1f um2, free of macros and blockages %.1f um2" \
    [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] $core_area $macro_area $free_area]
  say [format "  utilization %.1f%% (cells and macros over the core), %.1f%% (cells over the free area)" \
    [percent [expr {$cell_area + $macro_area}] $core_area] [percent $cell_area $free_area]]

  # channels
  if {$level eq "wge_top"} {
    set partitions [dict create]
    set pll_keepout {}
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      if {$master in {wge_tile wge_dequant}} {
        dict set partitions [$inst getName] [box_of $inst]
      }
      if {$master eq "npu_pll"} {
        # the top's setup also sets the flow's clock wire estimate, which
        # needs a timing library, so only its sizes are read, apart
        if {![info exists ::pll_halo]} {
          set settings [interp create]
          $settings eval {proc set_wire_rc {args} {}}
          $settings eval [list source flow/wge_top/setup.tcl]
          set ::pll_halo [$settings eval {set ::pll_halo}]
          interp delete $settings
        }
        lassign [box_of $inst] x1 y1 x2 y2
        set pll_keepout [list [expr {$x1 - $::pll_halo}] [expr {$y1 - $::pll_halo}] [expr {$x2 + $::pll_halo}] [expr {$y2 + $::pll_halo}]]
      }
    }
    set tiles [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] wge_tile]]
    if {$tiles != 4 || [dict size $partitions] != 5} {
      fail "$level: [dict size $partitions] partitions placed, $tiles of them tiles, expected 5 and 4"
    }

    say [format "  %-22s %-22s %4s %9s  %s" from to axis width_um judged]
    set names [lsort -dictionary [dict keys $partitions]]
    foreach first $names {
      foreach second $names {
        set others [lmap name $names {expr {$name in [list $first $second] ? [continue] : [dict get $partitions $name]}}]
        set gap [facing_gap [dict get $partitions $first] [dict get $partitions $second] $others]
        if {$gap eq ""} {
          continue
        }
        lassign $gap axis width
        set verdict [expr {$width <= $channel_limit + 0.0005 ? "PASS" : "FAIL"}]
        say [format "  %-22s %-22s %4s %9.3f  %s, limit %s um" $first $second $axis $width $verdict $channel_limit]
        if {$verdict eq "FAIL"} {
          fail [format "$level: channel $first to $second %.3f um over %s um" $width $channel_limit]
        }
      }
    }

    # The strips between the partitions and the die edge or the PLL keep-out
    # hold the top's own logic, so their widths are reported and not judged.
    set die [microns_box [$block getDieArea]]
    lassign $die die_x1 die_y1 die_x2 die_y2
    set bounds [dict create \
      "west edge" [list [expr {$die_x1 - 1}] $die_y1 $die_x1 $die_y2] \
      "east edge" [list $die_x2 $die_y1 [expr {$die_x2 + 1}] $die_y2] \
      "south edge" [list $die_x1 [expr {$die_y1 - 1}] $die_x2 $die_y1] \
      "north edge" [list $die_x1 $die_y2 $die_x2 [expr {$die_y2 + 1}]]]
    if {$pll_keepout ne ""} {
      dict set bounds "PLL keep-out" $pll_keepout
    }
    foreach name $names {
      set box [dict get $partitions $name]
      set others [lmap other $names {expr {$other eq $name ? [continue] : [dict get $partitions $other]}}]
      if {$pll_keepout ne ""} {
        lappend others $pll_keepout
      }
      dict for {bound bound_box} $bounds {
        set obstacles [lsearch -all -inline -not -exact $others $bound_box]
        set gap [facing_gap $box $bound_box $obstacles]
        if {$gap eq ""} {
          set gap [facing_gap $bound_box $box $obstacles]
        }
        if {$gap ne ""} {
          say [format "  %-22s %-22s %4s %9.3f  no, a strip of top logic" $name $bound {*}$gap]
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
}

say ""
foreach failure $failures {
  say "FAIL area_report: $failure"
}
say "[expr {[llength $failures] ? "FAIL" : "PASS"}] area_report: [llength $failures] failures, levels [join $levels {, }]"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
