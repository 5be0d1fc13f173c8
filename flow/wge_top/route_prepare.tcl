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
source flow/wge_top/route_legalize.tcl
