set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst [lindex [instances_of npu_pll] 0]]
set pll_box [$pll getBBox]
set keepout_x [expr {[microns [$pll_box xMin]] - $::pll_halo}]
set keepout_y [expr {[microns [$pll_box yMin]] - $::pll_halo}]

# clock muxes and lock gate
# The PLL output and test_clk meet at the core clock mux just beyond the
# halo's south-west corner, beside the lock gate and the ring clock mux, so
# that both modes start their trees at the same place.
set test_clock_net [[$block findBTerm test_clk] getNet]
set pll_clock_net [[$pll findITerm CLK_OUT] getNet]
set clock_muxes {}
foreach iterm [$test_clock_net getITerms] {
  lappend clock_muxes [$iterm getInst]
}
set core_mux {}
set ring_mux {}
foreach mux $clock_muxes {
  set inputs [lmap iterm [$mux getITerms] {$iterm getNet}]
  if {$pll_clock_net in $inputs} {
    set core_mux $mux
  } else {
    set ring_mux $mux
  }
}
set lock_gate {}
foreach iterm [$core_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        set lock_gate [$load getInst]
      }
    }
  }
}
if {$core_mux eq "" || $ring_mux eq "" || $lock_gate eq ""} {
  utl::error FLW 3 "the clock muxes or the lock gate were not found beside the PLL"
}

# The muxes are the first stage of every clock tree in both modes, and the
# RTL instantiates them in RVT. Taken in SLVT, the core mux's output came
# 13.3 ps earlier from the PLL output and 21.8 ps earlier from test_clk, with
# the SLVT port buffer (run f10's tree-stage database, SS, placement
# estimate).
foreach mux [list $core_mux $ring_mux] {
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

set x [expr {floor(($keepout_x - 1.0) / $::site_width) * $::site_width}]
set y [expr {(floor($keepout_y / $::row_height) - 1) * $::row_height}]
foreach inst [list $core_mux $lock_gate $ring_mux] {
  set x [expr {$x - [microns [[$inst getMaster] getWidth]] - 2 * $::site_width}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}
