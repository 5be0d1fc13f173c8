# times in ps, capacitance in fF

# core clock
create_clock -name core_clk -period 1176 [get_pins u_pll/CLK_OUT]

# forwarded clock
# The operand fabric and the vector unit take both streams on clk_out, through trees built to 595 ps from the
# PLL output. The stream ports are timed against that edge below, so clk_out carries no output delay, and its
# arrival at the port is stated in the hand-off.
create_generated_clock -name clk_out -source [get_pins u_pll/CLK_OUT] -master_clock core_clk -divide_by 1 \
  [get_ports clk_out]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# pll reference
create_clock -name ref_clk -period 20000 [get_ports ref_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode low selects the PLL output and ring_clk at the two clock muxes and releases the PLL clamp.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PLL views are written from its figures, not characterized. The partitions' abstracts and the SRAMs
# (present in flat runs) may have a typical view only. Their arcs take 10%, which a view per corner allows too.
foreach pattern {npu_pll wge_tile wge_dequant fakeram* fakeregfile*} {
  set typical_only [get_lib_cells -quiet */$pattern]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# neighbour clock
# The fabric and the vector unit build their trees to 595 ps from the PLL output at the slow corner, later
# than the engine's own registers. Every stream port is also timed against that later edge, taking whichever
# reading of a budget is worse: a stream output must hold until the neighbour's edge, and a stream input may
# arrive that much later. Their trees are built in the same kit as the engine's, so at the other corners
# their 595 ps scale as a tree's delay does: by 0.722 at TT and 0.568 at FF, the ratios of the tile's own
# clock arrival at sign-off (254.0, 183.4 and 144.2 ps). Before the tree is built the registers are ideal,
# so the offset is taken from the planned insertion of 500 ps. In a session with several corners, each
# corner's offset is taken and the largest one set.
proc neighbour_scale {corner} {
  switch -glob -nocase -- $corner {
    *ff* - *fast* - *bc* {return 0.568}
    *tt* - *typ* {return 0.722}
    default {return 1.0}
  }
}
set neighbour_arrival 595
proc neighbour_offset_at {corner engine_arrival} {
  set scale [neighbour_scale $corner]
  if {$engine_arrival == 0} {
    set engine_arrival [expr {500.0 * $scale}]
  }
  expr {595.0 * $scale - $engine_arrival}
}
if {![catch {mean_clock_arrival core_clk} engine_arrival]} {
  set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "slow"}]
  set offsets [list [neighbour_offset_at $corner $engine_arrival]]
} else {
  set offsets {}
  set arrivals {}
  foreach scene [get_scenes *] {
    if {[catch {get_name $scene} name]} {
      set name $scene
    }
    lappend arrivals [mean_clock_arrival core_clk $scene]
    lappend offsets [neighbour_offset_at $name [lindex $arrivals end]]
  }
}
set neighbour_offset [expr {max(0.0, [tcl::mathfunc::max {*}$offsets])}]

set core_reference [at_mean_arrival core_clk]

# operand stream
set operand_inputs [get_ports {op_tdata[*] op_tvalid op_tlast op_tuser[*]}]
set_input_delay {*}$core_reference -max [expr {590 + $neighbour_offset}] $operand_inputs
set_input_delay {*}$core_reference -min 0 $operand_inputs
set_output_delay {*}$core_reference -max 470 [get_ports op_tready]
set_output_delay {*}$core_reference -min [expr {-$neighbour_offset}] [get_ports op_tready]

# gradient stream
set gradient_outputs [get_ports {grad_tdata[*] grad_tvalid grad_tlast grad_tuser[*]}]
set_output_delay {*}$core_reference -max 470 $gradient_outputs
set_output_delay {*}$core_reference -min [expr {-$neighbour_offset}] $gradient_outputs
set_input_delay {*}$core_reference -max [expr {590 + $neighbour_offset}] [get_ports grad_tready]
set_input_delay {*}$core_reference -min 0 [get_ports grad_tready]

# reset
# rst_n is asynchronous (specification, section Crossings): it clears the reset synchronizers on the core
# clock, the ring clock and the PLL output, and the lock qualifier's flops, whose release the lock
# synchronizer holds off for two edges. So, like a crossing, it is bounded by one core period ignoring clock
# latency and takes no removal check. Its external delay counts from the PLL output's edge, not from the
# registers' mean arrival: a reference pin's arrival stays in a path that -ignore_clock_latency bounds, and in
# run c1 it made the bound toward ring_clk 1.748 ns.
set_input_delay -clock core_clk -max 588 [get_ports rst_n]
set_input_delay -clock core_clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test ports, idle in this mode
set test_inputs [get_ports {test_clk test_mode scan_en}]
set_input_delay {*}$core_reference -max 588 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# scan inputs
# Each scan input reaches only its retiming flop, a falling-edge DFFLQN next to the port (no other flop of the
# engine takes that edge). Against the core clock's rising edge, the budget of 588 ps would end exactly at that
# flop's edge, so the input is bounded like an asynchronous one and takes no hold check. It is idle in this mode.
# As for rst_n, its external delay counts from the PLL output's edge, since the bound keeps a reference pin's
# arrival in the path.
set_input_delay -clock core_clk -max 588 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1176 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan retiming flops
# scan_en is held low in this mode, so every scan flop takes its D input and the half-cycle paths from the input
# retiming flops into the first SI pins of the chains time a value that no register takes. Run f1 timed the scan
# inputs' paths into those pins at the core clock and read -105.4 ps flat on scan_in[6] into tile 2. Each output
# retiming flop drives only an AND with test_mode, which holds scan_out at 0 in this mode, so what it takes from
# its chain's last flop is never used either. The exception holds only while each scan input reaches SI pins
# alone through its retiming flop and every scan flop's SE follows scan_en without inversion.
# scripts/scan_isolation.tcl (make check-scan-isolation) proves both on the final netlists of every level.
set retiming_flops [get_cells -hierarchical -filter "ref_name =~ DFFLQN*" *]
set_false_path -from $retiming_flops
set_false_path -to [get_cells -hierarchical -filter "ref_name =~ DFFLQN*" *u_out_flop]

# register ring
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 4500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# ring and core crossings
# Control and status pass between ring_clk and core_clk through two-flop synchronizers and a four-phase
# handshake whose data is held stable while the request is up. The bound keeps each crossing within one core
# cycle, so the synchronizer sees a settled value, and hold has no meaning between the asynchronous clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# pll lock
# LOCK leaves the PLL's lock detector on a REF_CLK edge, and ref_clk clocks nothing else. LOCK reaches the
# ring synchronizer and the lock qualifier's asynchronous clear, whose release is synchronized on the PLL
# output, so both are crossings between asynchronous clocks. The bound keeps the wire within one core
# period and hold is not checked.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ref_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# pll controls
# DIV, EN and RST are ring registers that the PLL samples on REF_CLK, a crossing from ring_clk to ref_clk.
# DIV and EN change only while RST is held, because the ring node refuses any other write to them and the
# rst_n synchronizer raises RST before they are cleared. RST falls at least one ring cycle after them. Every
# wire is bounded within one core period, far inside that cycle, so the PLL leaves reset with settled
# controls. A release of RST next to a reference edge only moves the start of the lock count by one
# reference cycle. Hold is not checked.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ref_clk]
