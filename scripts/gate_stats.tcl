# Clock gates of the top at the tree stage or on a routed database, for a
# trial or a run's record: for each clock gate, its clock pin's arrival, the
# buffer levels below it (buffers and other loads on each level) and the
# arrivals of the register clock pins below it at SS, the mean of early and
# late (flow/lib/clock_latency.tcl), then a summary over every register
# clock pin of the core clock. Run in the flow's environment, from a trial
# folder, at the tree stage (the placement estimate):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/wge_top/config.mk run \
#     RUN_SCRIPT=scripts/gate_stats.tcl STATS_ODB=4_1_cts.odb
# or on a routed database with its extraction:
#     ... STATS_ODB=6_final.odb STATS_SDC=6_final.sdc STATS_SPEF=<path of 6_final.spef>
# It reads the results folder's 4_cts.sdc unless STATS_SDC names another,
# and prints lines that begin with GATE and SUMMARY.
source scripts/clock_session.tcl

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc range {values} {
  format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# register clock pins and their arrivals; a gate's other loads (the tree
# builder's dummy loads, other gates) count as loads but not as sinks
set registers {}
set all {}
dict for {net entries} [register_latencies core_clk] {
  foreach entry $entries {
    dict set registers [get_full_name [lindex $entry 0]] [lindex $entry 1]
    lappend all [lindex $entry 1]
  }
}

set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_latency [get_pins $name/CLK] core_clk]
  set nets [list [output_net $inst]]
  if {[lindex $nets 0] eq "NULL"} {
    continue
  }
  set levels {}
  set sinks {}
  for {set level 0} {[llength $nets] && $level < 8} {incr level} {
    set next {}
    set buffers 0
    set loads 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set out [output_net $load]
        if {([string match BUF* $master] || [string match INV* $master]) && $out ne "NULL"} {
          incr buffers
          lappend next $out
        } else {
          incr loads
          set pin [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]]
          if {[llength $pin] && [dict exists $registers [get_full_name $pin]]} {
            lappend sinks [dict get $registers [get_full_name $pin]]
          }
        }
      }
    }
    lappend levels "L$level:${buffers}b/${loads}s"
    set nets $next
  }
  if {![llength $sinks]} {
    puts [format "GATE %-60s %-22s clk %7s sinks 0 %s" $name [[$inst getMaster] getName] $clock [join $levels " "]]
    continue
  }
  lappend gated {*}$sinks
  puts [format "GATE %-60s %-22s clk %7.1f sinks %4d %s  %s" $name [[$inst getMaster] getName] $clock \
    [llength $sinks] [range $sinks] [join $levels " "]]
}

if {![llength $all] || ![llength $gated]} {
  utl::error FLW 49 "gate_stats: no register clock pin with an arrival of core_clk"
}
puts "SUMMARY registers [llength $all] [range $all]  below gates [llength $gated] [range $gated]"
