# The tree's root nets carry a double-spacing rule, and the PLL's pins are
# too narrow for it (DRT-0073 on CLK_OUT), so the nets at the PLL route with
# the default rule.
set pll [[ord::get_db_block] findInst u_pll]
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    $net setNonDefaultRule NULL
  }
}

# The global route stage's timing repair adds hold buffers too, and in run
# t11 one of them (hold7570) stood over a partition and stopped the stage's
# legalization (DPL-0036). The same moves as after the tree apply here.
set ::unplaced_db $::env(RESULTS_DIR)/5_1_grt_unplaced.odb
source flow/wge_top/cts_hold_legalize.tcl

# setup only
# This stage repaired hold too, with a margin of 12 ps, until run f4: there
# it reached its buffer limit (4,254 buffers, RSZ-0060) at -61.9 ps on
# u_stats/final_value_q[51], whose capture clock the global routes' figures
# put at 701 ps, against 573.7 ps on the routed layout; and in the next run
# (f5) the same repair ran an incremental global route for every hold
# buffer, 404 buffers in its first 10 minutes. The ECO repairs
# hold on the routed layout's extracted parasitics in both modes, after its
# clock leaf balance has moved the leaves (flow/wge_top/eco.tcl), so hold
# is repaired there and here only setup is.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {stock_repair_timing_helper {*}$args -setup -max_buffer_percent 12} message]} {
    utl::warn FLW 18 "timing repair stopped: $message"
  }
}

# slew margin
# Sign-off read 8 signal pins over the 320 ps limit in run c1 (worst 409.2 ps,
# a scan input), which the global-route repair had not fixed. That repair now
# works to 20% under the limit, to cover the difference between its estimate
# and the extraction.
set ::env(SLEW_MARGIN) 20
