# ECO session (flow/wge_top/eco_shift.tcl and eco.tcl): the libraries, with
# open-gate copies of the clock gates, the database that the caller names in
# ::eco_db, the routed layout's extracted parasitics (eco_extract.tcl) at
# both corners, and the hold repairs' margins.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# clock gates held open in shift mode
# Without the library copies the timer clocks none of the top's registers in
# shift mode beyond the ones on the ring tree: the lock gate's enable is
# constant 0 there and its GCLK is taken as 0, and every gate with SE at 1
# passes no rising edge. The flat check of f1's databases with every
# register clocked found shift hold at -55.3 ps at FF on 140 endpoints that
# this repair had not seen.
source flow/lib/open_gate.tcl
set open_gate_cells 0
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap library $::env($key) {open_gate_library $library $::env(OBJECTS_DIR)/open_gate_$corner}]
}
utl::report "ECO: $open_gate_cells clock gates read with their open-gate arcs and function"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::eco_db
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
# Nets that a repair changes are estimated from placement until they are
# routed again (the wires are removed before the first repair). The
# estimate runs first, for every net: a net estimated alone before it
# crashed in est::EstimateParasitics::computeAverageCutResistance (a trial
# on run f3's routed top). The extracted parasitics then replace it on every
# net that the routing had.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
if {[info exists ::eco_split_nets] || [info exists ::eco_lists]} {
  # The databases after the clock leaf balance (eco_balance.tcl), and the
  # last session's with the shift-mode repair's buffers, have nets that the
  # extraction names with pins that have left them (STA-1651); the chains'
  # nets are estimated again below, the repair's by the caller.
  suppress_message STA 1651
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the nets that the clock leaf balance lists for estimating again, and the
# cells that it added
set ::balance_cells {}
if {[info exists ::eco_lists]} {
  set balance_nets 0
  foreach list $::eco_lists {
    set file [open $list]
    foreach line [split [read $file] \n] {
      if {[regexp {^net (.+)$} $line -> name]} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          utl::error FLW 44 "ECO: net $name of the clock leaf balance is not found in the timer"
        }
        est::estimate_parasitic_net $net
        incr balance_nets
      } elseif {[regexp {^cell (.+)$} $line -> name]} {
        lappend ::balance_cells $name
      }
    }
    close $file
  }
  utl::report "ECO: $balance_nets nets of the clock leaf balance estimated from placement, [llength $::balance_cells] cells added by it"
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# margins over sign-off's bar of 0: new buffers' nets are estimated until
# they are routed, and every net is routed again after the repair. In run
# e1 a margin of 5 ps left functional hold at 5.0 ps in this reading and at
# -9.2 ps in sign-off's (FF, two endpoints), so the margin covers that 14 ps
# shift (ECO_HOLD_MARGIN, in ps, sets another for a trial run).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
# The global route stage no longer repairs hold (flow/wge_top/route_prepare.tcl),
# so the functional repair here may use 5%, as the shift-mode one does.
set max_buffer_percent 5

# A repair that reaches its buffer limit (RSZ-0060) leaves its misses to the
# reports and sign-off instead of stopping the ECO: in run f4 the shift-mode
# repair reached 3% with the scan inputs' retiming flops at -33.2 ps, and the
# ECO, its routing and the top's sign-off did not run.
proc eco_hold_repair {label percent} {
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message] && ![string match {*Max buffer count*} $message]} {
      error $message
    }
    utl::warn FLW 38 "$label: hold repair stopped at its buffer limit of $percent%"
  }
}

proc hold_report {label} {
  set slack [worst_slack -min]
  set count [sta::endpoint_violation_count min]
  utl::report [format "%s: worst hold slack %.1f ps, %d endpoints under 0" $label $slack $count]
}

