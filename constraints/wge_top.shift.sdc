# times in ps, capacitance in fF

# test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]

# forwarded clock
# The lock gate is open in test mode, so clk_out carries test_clk to the neighbours.
create_generated_clock -name clk_out -source [get_ports test_clk] -master_clock test_clk -divide_by 1 \
  [get_ports clk_out]

# pll reference
# The reference keeps running in test mode while the PLL is held in reset, so it stays a clock.
create_clock -name ref_clk -period 20000 [get_ports ref_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# test_mode high puts test_clk on both the core and the ring tree, bypasses the PLL, clamps its RST high and
# EN low, and opens the lock gate.
set_case_analysis 1 [get_ports test_mode]
# scan_en high turns every scan flop to its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# reset held released
# The tester holds rst_n high through shift and capture, after the pulse that clears the reset synchronizers,
# which lie off the chains (the project's scan shift run does the same). Run t11 timed it as a data input, and
# its asynchronous force of the stream outputs then missed the 5 ns port budgets on both sides (-582 ps).
set_case_analysis 1 [get_ports rst_n]

# every port against test_clk
set test_reference [at_mean_arrival test_clk]
set timed_inputs [get_ports {op_tdata[*] op_tvalid op_tlast op_tuser[*] grad_tready ring_clk ring_rst_n ring_in_valid
  ring_in_data[*] rst_n test_mode scan_en}]
set_input_delay {*}$test_reference -max 5000 $timed_inputs
set_input_delay {*}$test_reference -min 0 $timed_inputs
set timed_outputs [get_ports {op_tready grad_tdata[*] grad_tvalid grad_tlast grad_tuser[*] ring_out_valid
  ring_out_data[*]}]
set_output_delay {*}$test_reference -max 5000 $timed_outputs
set_output_delay {*}$test_reference -min 0 $timed_outputs

# scan ports
# Their retiming flops take the falling edge, and the tester drives scan_in and strobes scan_out against that
# edge. Counted from the rising edge, a 5 ns budget would end exactly at the flops' edge and leave no setup.
set_input_delay {*}$test_reference -clock_fall -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_reference -clock_fall -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_reference -clock_fall -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_reference -clock_fall -min 0 [get_ports {scan_out[*]}]

# pll lock
# LOCK leaves the PLL's lock detector on a REF_CLK edge, and ref_clk clocks nothing else. LOCK reaches the
# ring synchronizer, which runs on test_clk in this mode, so it is a crossing between asynchronous clocks.
# The bound keeps the wire within one core period and hold is not checked.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ref_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks test_clk]

# pll divider
# DIV is a ring register on a scan chain, so it toggles during shift, but the test clamp holds the PLL in
# reset and it never samples DIV. The path crosses from test_clk to the PLL's REF_CLK, so the wire is
# bounded within one core period and hold is not checked.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks test_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ref_clk]
