source [file join [file dirname [info script]] flat_session.tcl]

set failures {}
if {[llength $unannotated_drivers] > $unannotated_limit} {
  lappend failures "[llength $unannotated_drivers] unannotated drivers, more than $unannotated_limit"
}
lappend failures {*}[coverage_failures]

# limits
# An option may tighten the specification's caps, never loosen them.
set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]
    || $insertion_limit > 595 || $skew_limit > 100} {
  error "FLAT_INSERTION_LIMIT and FLAT_SKEW_LIMIT can only tighten the caps of 595 and 100 ps"
}

# clocks
# In shift mode test_clk drives the core and the ring tree alike, so every sink counts. In functional mode the
# ring tree belongs to ring_clk and is reported apart from the core.
if {$mode eq "func"} {
  set judged_clocks {core_clk}
  set reported_clocks {ring_clk}
} else {
  set judged_clocks {test_clk}
  set reported_clocks {}
}
foreach clock [concat $judged_clocks $reported_clocks] {
  set root [get_property [get_clocks $clock] sources]
  if {[llength $root] != 1} {
    error "$clock has [llength $root] source pins, not one"
  }
  set roots($clock) $root
}

# The active edge of a sink is the clock edge of its clock-to-output arc or of its setup check.
proc active_edge {pin} {
  set key [get_property [get_property [$pin instance] liberty_cell] name]/[get_property $pin name]
  if {![info exists ::active_edges($key)]} {
    set ::active_edges($key) {}
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {"Reg Clk to Q" setup}} {
        set ::active_edges($key) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::active_edges($key)
}

# Insertion delay counts from the clock's source pin, so that neither source latency nor the edge time enters.
# The figure is the mean of the early and the late insertion, which is the tree's own delay because the OCV
# derates are symmetric.
proc insertion {pin edge} {
  set times {}
  foreach side {min max} {
    set arrival [clock_arrival $pin $edge $side]
    if {![llength $arrival]} {
      return {}
    }
    lassign $arrival clock source_edge time
    if {![info exists ::roots($clock)]} {
      return [list $clock {} {}]
    }
    set root_arrival [clock_arrival $::roots($clock) $source_edge $side [list $clock]]
    if {![llength $root_arrival]} {
      return {}
    }
    lappend times [expr {$time - [lindex $root_arrival 2]}]
  }
  lassign $times early late
  return [list $clock [expr {($early + $late) / 2.0}] $late]
}

set measured {}
set missing_arrival {}
set other_clocks {}
set counted {}
foreach name $unclocked_sinks {
  dict set counted $name 1
}
dict for {name pin} $sinks {
  if {[dict exists $counted $name]} {
    continue
  }
  set edge [active_edge $pin]
  set result [expr {$edge eq "" ? {} : [insertion $pin $edge]}]
  if {![llength $result]} {
    lappend missing_arrival $name
    continue
  }
  lassign $result clock delay late
  if {$delay eq ""} {
    dict lappend other_clocks $clock $name
    continue
  }
  set owner [owner_of $name]
  set level [expr {$owner eq "top" ? "wge_top" : [dict get $partition_modules $owner]}]
  dict lappend measured $clock [list $name $level $delay $late]
}
if {[llength $missing_arrival]} {
  lappend failures "[llength $missing_arrival] clocked sinks without an insertion on their active edge"
}
dict for {clock names} $other_clocks {
  if {$clock ni $reported_clocks} {
    lappend failures "[llength $names] sinks on $clock, which has no limit here"
  }
}

# statistics
proc statistics {records} {
  set delays [lmap record $records {lindex $record 2}]
  set lates [lmap record $records {lindex $record 3}]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  return [list [llength $records] $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
}

proc statistics_row {label records} {
  format "    %-22s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $label {*}[statistics $records]
}

set rows {}
set details [list "$mode $corner" {*}[lmap note [session_notes] {string cat "  " $note}]]
lappend details {*}[coverage_lines]
foreach clock [concat $judged_clocks $reported_clocks] {
  set judged [expr {$clock in $judged_clocks}]
  set root_name [get_full_name $roots($clock)]
  if {![dict exists $measured $clock]} {
    if {$judged} {
      lappend failures "$clock reaches no sink"
    }
    continue
  }
  set records [dict get $measured $clock]
  lassign [statistics $records] count low high mean skew late
  set verdict [expr {$judged ? "judged" : "reported only"}]
  if {$judged} {
    if {$high > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %s ps" $clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
  }
  lappend rows [format "%-6s %-6s %-9s %-14s %7d %9.1f %9.1f %9.1f %9.1f   %s" $mode $corner $clock $root_name \
    $count $low $high $mean $skew $verdict]

  lappend details "" "  $clock from $root_name ($verdict)"
  lappend details [format "    %-22s %7s %9s %9s %9s %9s %11s" sinks count min max mean skew "late max"]
  lappend details [statistics_row all $records]
  foreach level {wge_top wge_tile wge_dequant} {
    set subset [lsearch -all -inline -index 1 $records $level]
    if {[llength $subset]} {
      lappend details [statistics_row $level $subset]
    }
  }
  foreach partition $partitions {
    set subset [lsearch -all -inline -glob -index 0 $records $partition/*]
    if {[llength $subset]} {
      lappend details [statistics_row "  $partition" $subset]
    }
  }
  set ranked [lsort -real -index 2 $records]
  lappend details "    latest sinks"
  foreach record [lrange [lreverse $ranked] 0 4] {
    lappend details [format "      %9.1f  %s" [lindex $record 2] [lindex $record 0]]
  }
  lappend details "    earliest sinks"
  foreach record [lrange $ranked 0 4] {
    lappend details [format "      %9.1f  %s" [lindex $record 2] [lindex $record 0]]
  }
}

# hand-off
# clk_out is a generated clock on its port, and its arrival there carries the insertion from its master's
# source as source latency. That latency reads 0 when the master does not arrive, so the master must also be
# seen at the port's driver.
set main_root $roots([lindex $judged_clocks 0])
set clock_out_pin [sta::get_port_pin [get_ports clk_out]]
set port_edges [get_timing_edges -to $clock_out_pin]
set handoff {}
foreach side {min max} {
  if {![llength $port_edges]} {
    break
  }
  set arrival [clock_arrival $clock_out_pin rise $side {clk_out}]
  set master [clock_arrival [[lindex $port_edges 0] from_pin] rise $side $judged_clocks]
  set base [clock_arrival $main_root rise $side $judged_clocks]
  if {[llength $arrival] && [llength $master] && [llength $base]} {
    lappend handoff [expr {[lindex $arrival 2] - [lindex $base 2]}]
  }
}
if {[llength $handoff] == 2} {
  lassign $handoff early late
  set delay [expr {($early + $late) / 2.0}]
  lappend details "" [format "  clk_out port from %s: %.1f ps (early %.1f, late %.1f)" [get_full_name $main_root] \
    $delay $early $late]
  lappend rows [format "%-6s %-6s %-9s %-14s %7d %9s %9.1f %9s %9s   hand-off" $mode $corner clk_out \
    [get_full_name $main_root] 1 - $delay - -]
} else {
  lappend failures "no clock arrival at the clk_out port"
}

# session result
if {[llength $failures]} {
  lappend details "" "  FAIL: [join $failures {; }]"
} else {
  lappend details "" "  PASS"
}
lappend details {*}[listing "register clock pins without an arrival of the mode's clocks" $unclocked_sinks]
lappend details {*}[listing "clock gates without an arrival of the mode's clocks" $unclocked_gates]
lappend details {*}[listing "clocked sinks without an insertion on their active edge" $missing_arrival]
dict for {clock names} $other_clocks {
  lappend details {*}[listing "sinks on $clock" $names]
}
lappend details {*}[listing "unannotated drivers" [lmap driver $unannotated_drivers {join $driver {  }}]]

set out [file join $check_out clock_latency]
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
set channel [open $stem.sinks w]
dict for {clock records} $measured {
  foreach record $records {
    puts $channel [format "%-9s %-12s %9.1f %9.1f  %s" $clock [lindex $record 1] [lindex $record 2] \
      [lindex $record 3] [lindex $record 0]]
  }
}
close $channel
puts [join $details \n]

exit [expr {[llength $failures] > 0}]
