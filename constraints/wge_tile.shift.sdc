source /opt/signoff/sdc.tcl

# test clock
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Scan enable is held high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The operand SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival test_clk]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The other ports carry no shift data but keep the same budget, so that
# every path into and out of the partition stays timed in this mode.
set inputs [get_ports {rst_n err_wr_* act_wr_* bank_commit* drain_stall}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {bank_release* drain_valid drain_value[*] drain_row[*] drain_col[*] drain_first drain_last drain_parity}]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
