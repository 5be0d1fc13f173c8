# Clock arrivals at the top's tree stage, for a trial or a run's record:
# every register clock pin of the core clock at SS (the mean of early and
# late, flow/lib/clock_latency.tcl), by the top's units, and each
# partition's tap plus its abstract's .clock summary. Run in the flow's
# environment, from a trial folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/wge_top/config.mk run \
#     RUN_SCRIPT=scripts/tree_stats.tcl STATS_ODB=4_cts.odb [STATS_SPEF=file]
# It reads the results folder's 4_cts.sdc, and prints lines that begin with STAT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STATS_ODB) 4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(STATS_SPEF)]} { read_spef $::env(STATS_SPEF) } else { estimate_parasitics -placement }
source flow/lib/clock_latency.tcl
set groups [register_latencies core_clk]
set all {}
set units {}
dict for {net entries} $groups {
  foreach e $entries {
    set name [get_full_name [lindex $e 0]]
    set unit [lindex [split $name /] 0]
    regsub {\[.*} $unit {} unit
    dict lappend units $unit [lindex $e 1]
    lappend all [lindex $e 1]
  }
}
proc stats {l} { format "%5d %7.1f %7.1f %7.1f" [llength $l] [tcl::mathfunc::min {*}$l] [mean $l] [tcl::mathfunc::max {*}$l] }
puts "STAT top_all [stats $all]"
dict for {u l} $units { puts "STAT unit $u [stats $l]" }
foreach inst {u_tile0 u_tile1 u_tile2 u_tile3 u_dequant} {
  set master [expr {$inst eq "u_dequant" ? "wge_dequant" : "wge_tile"}]
  set text [read [open build/$master/results/asap7/$master/base/${master}_ss.clock]]
  regexp {mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} $text -> m lo hi
  set tap [clock_latency [get_pins $inst/clk] core_clk]
  puts [format "STAT part %s tap %.1f mean %.1f range %.1f-%.1f" $inst $tap [expr {$tap+$m}] [expr {$tap+$lo}] [expr {$tap+$hi}]]
}
