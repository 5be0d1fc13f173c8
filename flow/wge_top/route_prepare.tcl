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

# hold margin
# In run t11 this stage's repair left -0.4 ps at global route, and sign-off
# read -14.3 ps at SS and -18.6 ps at FF on the routed layout, much of it on
# leaves whose clock slew was over the limit. With 20 ps (run t12), 10,091
# endpoints were inside the margin and the repair had added 5,000 buffers
# without closing, so it stopped at 12 ps and at 12% of the instances.
set ::env(HOLD_SLACK_MARGIN) 12
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {stock_repair_timing_helper {*}$args -max_buffer_percent 12} message]} {
    utl::warn FLW 18 "timing repair stopped: $message"
  }
}

# slew margin
# Sign-off read 8 signal pins over the 320 ps limit in run c1 (worst 409.2 ps,
# a scan input), which the global-route repair had not fixed. That repair now
# works to 20% under the limit, to cover the difference between its estimate
# and the extraction.
set ::env(SLEW_MARGIN) 20
