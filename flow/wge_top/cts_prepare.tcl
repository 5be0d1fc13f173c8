source flow/lib/cts_detach.tcl

# clock gates
# The RTL's clock gate is ICGx2, which drove the lock gate's output and each
# gated group's subtree with slews of 120 to 255 ps and delays of 74 to
# 109 ps at the slow corner. ICGx4 has the same pins and function; with it,
# the top's registers arrived about 100 ps earlier in a trial tree on the
# placed top (mean 669 to 572 ps, before balancing).
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx2_(ASAP7_75t_[RLS]+)$} $master -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_$flavour]
    incr upsized
  }
}
utl::report "clock gates upsized to ICGx4: $upsized"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# partition clock pins
# Each partition is clocked from a trunk of its own, added after the tree,
# so that its internal insertion can be balanced against the top's registers.
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {wge_tile wge_dequant}} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clocks [list [$inst getName] $master [[$iterm getNet] getName]]
  $iterm disconnect
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# forwarded clock
# The tree builder's latency balancing stops on a port among the sinks, and
# clk_out must leave from the root in any case. The buffer chain to clk_out
# is taken off the clock net here and joined to the root net after the tree.
set buffer [net_driver [[[ord::get_db_block] findBTerm clk_out] getNet]]
while {1} {
  set input [cell_input $buffer]
  set upstream [net_driver [$input getNet]]
  if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]] || [llength [[$input getNet] getITerms]] != 2} {
    break
  }
  set buffer $upstream
}
set ::forwarded_clock [list [$buffer getName] [[$input getMTerm] getName] [[$input getNet] getName]]
$input disconnect
utl::report "clk_out chain taken off [lindex $::forwarded_clock 2] at [$buffer getName]"

# reference clock buffer
# ref_clk ran unbuffered from its port to the PLL (buffer_ports leaves clock
# inputs out), and its slew at REF_CLK read 94.7 ps at SS in run c1, over the
# PLL view's 80 ps. A buffer just south of the halo, below the pin, drives it.
set pll [lindex [instances_of npu_pll] 0]
set pin_box [[[ord::get_db_block] findInst $pll] findITerm REF_CLK]
set pin_box [$pin_box getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$pin_box yMin] / double($dbu) - $::pll_halo - 2 * $::row_height}]
insert_buffer -net ref_clk -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
  -buffer_name ref_clk_buffer -net_name ref_clk_buffered
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
