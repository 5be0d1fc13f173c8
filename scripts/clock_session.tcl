# The session of scripts/gate_stats.tcl and scripts/clock_trace.tcl: the
# database STATS_ODB of the results folder with its constraints (STATS_SDC,
# 4_cts.sdc unless named), the clocks propagated, and either the placement
# estimate with the top's clock wire figures or, with STATS_SPEF, a routed
# database's extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STATS_ODB) [expr {[info exists ::env(STATS_SDC)] ? $::env(STATS_SDC) : "4_cts.sdc"}]
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/clock_latency.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(STATS_SPEF)]} {
  read_spef $::env(STATS_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
