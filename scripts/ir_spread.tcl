# The sign-off's drop check gives each partition's current to one node tied
# to the middle of every supply strap of the partition, so the current runs
# along the M6 straps from their middles to the top's vias. Here each
# partition's power goes instead on small loads along its M6 supply straps,
# the same current every IR_LOAD_STEP um, as its own grid delivers it at
# each M5 crossing. The result is the top's share of the drop. The
# partitions' own drop is judged in their sign-off.
#
# IR_PLANT=1 feeds each net from one bump in four, which must fail.

source [file join [file dirname [info script]] check_report.tcl]

set level [setting CHECK_LEVEL wge_top]
set results build/$level/results/asap7/$level/base
set database [setting CHECK_DB $results/6_final.odb]
set sdc_file [setting CHECK_SDC [file rootname $database].sdc]
set sources_file [setting IR_SOURCES [file dirname $database]/power_sources.toml]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set limit [setting IR_LIMIT 1.7]
set step [setting IR_LOAD_STEP 1.0]
# bump pad footprint
set pad_size [setting IR_PAD 16.0]
set plant [setting IR_PLANT 0]
set nets [setting IR_NETS {VDD VSS}]
set out_dir [setting CHECK_OUT build/checks]
set phase [setting IR_PHASE check]
set stem [expr {$plant ? "ir_spread_planted" : "ir_spread"}]
file mkdir $out_dir
set report_file $out_dir/$stem.rpt
file delete $report_file

set check_name $stem

# slow corner libraries
set libraries [split [setting IR_CELL_LIBS {}]]
if {![llength $libraries]} {
  give_up "no standard cell Liberty given (IR_CELL_LIBS)"
}
foreach file [concat [list $database $sdc_file $sources_file $platform/setRC.tcl $platform/rcx_patterns.rules] $libraries] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
# The timer reads the loads' masters only from a database that holds them
# when it is read, so a first session of this script adds the loads and
# writes a copy of the database, which the second session analyses.
set loads_database $out_dir/${stem}_loads.odb
set loads_file $out_dir/${stem}_loads.tcl
if {$phase eq "check"} {
  file delete $loads_database $loads_file
  set error [catch {
    exec env IR_PHASE=loads [info nameofexecutable] -no_init -threads 1 -exit [info script] 2>@1
  } output]
  foreach line [split $output \n] {
    if {[string match "loads: *" $line]} {
      say [string range $line 7 end]
    } elseif {[string match "FAIL *" $line]} {
      give_up "the session that adds the loads stopped: $line"
    }
  }
  if {$error || ![file exists $loads_database] || ![file exists $loads_file]} {
    give_up "the session that adds the loads wrote no database: [lindex [split $output \n] end]"
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach library [glob -nocomplain ip/npu_pll/npu_pll_ss.lib] {
    read_liberty $library
  }
  read_db $loads_database
  set powers [dict create]
  set loads [dict create]
  source $loads_file
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {$phase eq "check"} {
  say "design [$block getName] from $database, with the loads added"
}

# each partition's power from its own final report
proc partition_power {master} {
  set log build/$master/logs/asap7/$master/base/6_report.log
  if {![file exists $log]} {
    give_up "$log is missing, so the power of $master is unknown"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {Net\s*:\s*VDD\s*\n\s*Corner\s*:\s*(\S+)\s*\n\s*Total power\s*:\s*([0-9.eE+-]+)} $text -> corner power]} {
    give_up "$log has no VDD power figure"
  }
  if {$power <= 0} {
    give_up "$log gives $master no power"
  }
  list $power $corner
}

# supply voltage
set channel [open [lindex $libraries 0]]
fconfigure $channel -translation binary
set text [read $channel]
close $channel
if {[string match *.gz [lindex $libraries 0]]} {
  set text [zlib gunzip $text]
}
if {![regexp -line {voltage_map\s*\(\s*VDD\s*,\s*([0-9.eE+-]+)\s*\)} $text -> voltage]} {
  give_up "[lindex $libraries 0] has no voltage_map for VDD"
}
say [format "supply: %.3f V, from the voltage map of %s" $voltage [file tail [lindex $libraries 0]]]

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {wge_tile wge_dequant} ? $inst : [continue]}
}]
if {[llength $partitions] != 5} {
  give_up "[llength $partitions] partitions, expected five"
}
set partition_names [lmap inst $partitions {$inst getName}]

if {$phase eq "loads"} {
  # loads along the partitions' straps
  set lib [odb::dbLib_create [ord::get_db] ir_spread_loads $tech]
  set m6 [$tech findLayer M6]
  set side [$m6 getWidth]
  set load_masters [dict create]
  foreach net $nets {
    set master [odb::dbMaster_create $lib IR_LOAD_$net]
    $master setWidth $side
    $master setHeight $side
    $master setType CORE
    set sig_type [[$block findNet $net] getSigType]
    set mterm [odb::dbMTerm_create $master $net INOUT $sig_type]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin $m6 0 0 $side $side
    $master setFrozen
    dict set load_masters $net $master
  }

  # a master's box in the top's coordinates
  proc place_box {inst x1 y1 x2 y2} {
    lassign [$inst getOrigin] ox oy
    switch [$inst getOrient] {
      R0 { set box [list $x1 $y1 $x2 $y2] }
      MX { set box [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
      MY { set box [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
      R180 { set box [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
      default { give_up "[$inst getName] is placed [$inst getOrient], which the check does not handle" }
    }
    lassign $box x1 y1 x2 y2
    list [expr {$x1 + $ox}] [expr {$y1 + $oy}] [expr {$x2 + $ox}] [expr {$y2 + $oy}]
  }

  set powers [dict create]
  set loads [dict create]
  set load_count 0
  foreach inst $partitions {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [partition_power $master] power corner
    # the partition's own pins carry no current
    dict set powers $name 0.0
    foreach net $nets {
      set iterm [$inst findITerm $net]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        give_up "$name/$net is not connected"
      }
      set points {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia] || [$box getTechLayer] ne $m6} {
            continue
          }
          lassign [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
          set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
          set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
          set count [expr {max(1, int($length / ($step * $dbu)))}]
          for {set i 0} {$i < $count} {incr i} {
            set along [expr {int(($i + 0.5) * $length / $count)}]
            if {$horizontal} {
              lappend points [list [expr {$x1 + $along - $side / 2}] [expr {($y1 + $y2) / 2 - $side / 2}]]
            } else {
              lappend points [list [expr {($x1 + $x2) / 2 - $side / 2}] [expr {$y1 + $along - $side / 2}]]
            }
          }
        }
      }
      if {![llength $points]} {
        give_up "$name/$net has no M6 pin shape"
      }
      set each [expr {$power / [llength $points]}]
      foreach point $points {
        set load [odb::dbInst_create $block [dict get $load_masters $net] ir_load_${net}_[incr load_count]]
        $load setLocation {*}$point
        $load setPlacementStatus FIRM
        [$load findITerm $net] connect [$block findNet $net]
        dict set powers [$load getName] $each
        dict set loads [$load getName] $name
      }
      puts [format "loads: %s (%s): %.2f mW (%s corner, its final report) on %d loads along its %s straps" \
        $name $master [expr {1e3 * $power}] $corner [llength $points] $net]
    }
  }
  write_db $loads_database
  set channel [open $loads_file w]
  puts $channel [list set powers $powers]
  puts $channel [list set loads $loads]
  close $channel
  exit 0
}

# The top's own cells take the timer's power at its default activity.
read_sdc $sdc_file

# layer resistance
# M8 and M9 take the extraction rules' per-um resistance at minimum width,
# as in the VDDA check, since the platform gives them none.
source $platform/setRC.tcl
set channel [open $platform/rcx_patterns.rules]
set rules [split [read $channel] \n]
close $channel
foreach level_number {8 9} {
  set start [lsearch -exact $rules "Metal $level_number RESOVER 0"]
  if {$start < 0} {
    give_up "the extraction rules have no resistance for M$level_number"
  }
  set resistance [lindex [lindex $rules [expr {$start + 2}]] 3]
  set_layer_rc -layer M$level_number -resistance $resistance -capacitance 1e-10
}

set scene [sta::cmd_scene]
dict for {name power} $powers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    give_up "$name is not in $loads_database"
  }
  psm::set_inst_power $inst $scene $power
}

# sources
proc bump_file {net file} {
  set channel [open $::sources_file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^sources\\.$net\\s*=\\s*(.*)\$" $text -> points]} {
    give_up "$::sources_file has no feed points for $net"
  }
  # Pads of one net stand 50 um apart, so feed points within one and a half
  # pads of a pad's first point belong to that pad.
  set pads {}
  set feeds [regexp -all -inline {\[\s*"\w+"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $points]
  foreach {match x y} $feeds {
    set found -1
    for {set i 0} {$i < [llength $pads]} {incr i} {
      lassign [lindex $pads $i 0] x1 y1
      if {abs($x - $x1) <= 1.5 * $::pad_size && abs($y - $y1) <= 1.5 * $::pad_size} {
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend pads [list [list $x $y]]
    } else {
      lset pads $found end+1 [list $x $y]
    }
  }
  if {![llength $pads]} {
    give_up "no feed points could be read for $net from $::sources_file"
  }
  set channel [open $file w]
  set used 0
  set sizes {}
  set index 0
  foreach pad $pads {
    if {[llength $pad] < 2} {
      give_up "a pad of $net has a single feed point, so its footprint is unknown"
    }
    if {$::plant && [incr index] % 4 != 1} {
      continue
    }
    set xs [lmap point $pad {lindex $point 0}]
    set ys [lmap point $pad {lindex $point 1}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    # the pad is square, and its feed points span it in one direction
    set size [expr {max($x2 - $x1, $y2 - $y1)}]
    puts $channel [format "%.3f, %.3f, %.3f, %.4f" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $size \
      [expr {$net eq "VSS" ? 0.0 : $::voltage}]]
    lappend sizes $size
    incr used
  }
  close $channel
  say [format "%s: %d of %d bumps feed the grid, each over its pad of %.1f to %.1f um on M9%s" $net $used [llength $pads] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [expr {$::plant ? " (planted fault: three in four left out)" : ""}]]
}

# analysis
set worst_share 0.0
set failed 0
foreach net $nets {
  set vsrc_file $out_dir/${stem}_$net.loc
  bump_file $net $vsrc_file
  set net_voltage [expr {$net eq "VSS" ? 0.0 : $voltage}]
  set_pdnsim_net_voltage -net $net -voltage $net_voltage
  set voltage_file $out_dir/${stem}_$net.csv
  file delete $voltage_file
  utl::teeStringBegin
  set error [catch {
    analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file
  } message]
  set log [utl::teeStringEnd]
  if {$error} {
    foreach line [lrange [lsearch -all -inline -regexp [split $log \n] {(WARNING|ERROR) PSM}] 0 9] {
      say "  $line"
    }
    give_up "PSM stopped on $net: $message"
  }
  if {![regexp -line {Total power\s*:\s*([0-9.eE+-]+)} $log -> total] || $total <= 0} {
    give_up "PSM found no load on $net, so the drop would read zero"
  }
  if {![file exists $voltage_file]} {
    give_up "PSM wrote no voltage file for $net"
  }
  set channel [open $voltage_file]
  set header [gets $channel]
  set worst_top [list 0.0 none]
  set worst_part [dict create]
  set rows 0
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line ,] instance terminal layer x y node_voltage
    if {$terminal ne $net || ![string is double -strict $node_voltage]} {
      give_up "unparsed line in $voltage_file: $line"
    }
    incr rows
    set drop [expr {abs($node_voltage - $net_voltage)}]
    if {[dict exists $loads $instance]} {
      set owner [dict get $loads $instance]
      if {![dict exists $worst_part $owner] || $drop > [lindex [dict get $worst_part $owner] 0]} {
        dict set worst_part $owner [list $drop $x $y]
      }
    } elseif {$instance in $partition_names} {
      continue
    } elseif {$drop > [lindex $worst_top 0]} {
      set worst_top [list $drop $instance]
    }
  }
  close $channel
  if {!$rows} {
    give_up "$voltage_file holds no voltages"
  }
  say [format "%s: %.2f mW in all, %d pins read" $net [expr {1e3 * $total}] $rows]
  set share [expr {100.0 * [lindex $worst_top 0] / $voltage}]
  say [format "  top cells: worst %.2f mV (%.2f%%) at %s" [expr {1e3 * [lindex $worst_top 0]}] $share [lindex $worst_top 1]]
  set worst_share [expr {max($worst_share, $share)}]
  foreach inst $partitions {
    set name [$inst getName]
    lassign [dict get $worst_part $name] drop x y
    set share [expr {100.0 * $drop / $voltage}]
    say [format "  %s pins: worst %.2f mV (%.2f%%) at (%s, %s)" $name [expr {1e3 * $drop}] $share $x $y]
    set worst_share [expr {max($worst_share, $share)}]
  }
}
set verdict [expr {$worst_share <= $limit ? "PASS" : "FAIL"}]
say [format "%s %s: worst drop %.2f%% of %.3f V, limit %s%% (the top's share)" $verdict $stem $worst_share $voltage $limit]
finish [expr {$verdict eq "PASS" ? 0 : 1}]
