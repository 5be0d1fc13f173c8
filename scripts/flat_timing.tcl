source [file join [file dirname [info script]] flat_session.tcl]

set failures {}
if {[llength $unannotated_drivers] > $unannotated_limit} {
  lappend failures "[llength $unannotated_drivers] unannotated drivers, more than $unannotated_limit"
}
lappend failures {*}[coverage_failures]

proc path_class {start end} {
  set from [owner_of $start]
  set to [owner_of $end]
  if {$from ne $to} {
    return crossing
  }
  if {$from eq "top"} {
    return top
  }
  return inside
}

proc clock_name {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Every violating endpoint is classified, and at least FLAT_PATH_SEARCH of the worst, so that a class without
# violations still shows its worst paths.
set path_search [setting FLAT_PATH_SEARCH 5000]
set classes {crossing inside top}
set rows {}
set details [list "$mode $corner" {*}[lmap note [session_notes] {string cat "  " $note}] {*}[coverage_lines]]

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  lappend rows [format "%-6s %-6s %-6s %10s %14s %10d   %s" $mode $corner $check [slack_text $worst] \
    [format %.1f $total] $violating [expr {$estimate ? "none (estimate)" : "SPEF"}]]
  if {$worst < 0} {
    lappend failures "$check WNS [slack_text $worst] ps"
  }

  foreach class $classes {
    set class_worst($class) 1e30
    set class_total($class) 0.0
    set class_violating($class) 0
    set class_paths($class) {}
  }
  set seen {}
  set ends [find_timing_paths -path_delay $side -group_path_count [expr {max($violating, $path_search)}] \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $startpoint $endpoint]
    set class_worst($class) [expr {min($class_worst($class), $slack)}]
    if {$slack < 0} {
      incr class_violating($class)
      set class_total($class) [expr {$class_total($class) + $slack}]
    }
    if {[llength $class_paths($class)] < 10} {
      lappend class_paths($class) [format "    %10.1f  %s -> %s  (%s -> %s)" $slack $startpoint $endpoint \
        [clock_name $path_end startpoint_clock] [clock_name $path_end endpoint_clock]]
    }
  }

  lappend details "" "  $check by path class (worst path to each endpoint, [dict size $seen] endpoints searched)"
  lappend details [format "    %-9s %10s %14s %10s" class "WNS (ps)" "TNS (ps)" violating]
  foreach class $classes {
    lappend details [format "    %-9s %10s %14.1f %10d" $class [slack_text $class_worst($class)] \
      $class_total($class) $class_violating($class)]
  }
  foreach class $classes {
    lappend details "" "  worst $check paths, $class (slack in ps, launch -> capture clock)"
    if {[llength $class_paths($class)]} {
      lappend details {*}$class_paths($class)
    } else {
      lappend details "    none"
    }
  }
}

# session result
if {[llength $failures]} {
  lappend details "" "  FAIL: [join $failures {; }]"
} else {
  lappend details "" "  PASS"
}
lappend details {*}[listing "register clock pins without an arrival of the mode's clocks" $unclocked_sinks]
lappend details {*}[listing "clock gates without an arrival of the mode's clocks" $unclocked_gates]
lappend details {*}[listing "unannotated drivers" [lmap driver $unannotated_drivers {join $driver {  }}]]

set out [file join $check_out flat_timing]
file mkdir $out
set stem [file join $out $mode.$corner]
set channel [open $stem.rows w]
puts $channel [join $rows \n]
close $channel
set channel [open $stem.coverage w]
puts $channel [coverage_row]
close $channel
set channel [open $stem.rpt w]
puts $channel [join $details \n]
close $channel
puts [join $details \n]

exit [expr {[llength $failures] > 0}]
