# Hold after the ECO, step 3 of 3: shift mode, in a session of its own for
# the reason given in eco_shift.tcl, after the functional mode (hold.tcl).
set ::hold_db $::env(RESULTS_DIR)/5_5_hold_func.odb
source flow/wge_top/hold_session.tcl

set file [open $::env(RESULTS_DIR)/5_5_hold_setup.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+) (\S+)$} $line -> pin slack]} {
    dict set setup_guard $pin $slack
  }
}
close $file

# shift mode, with the ports as in eco_shift.tcl
set ::clock_tree_built 1
source [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
set other_inputs [lmap port [all_inputs] {expr {[string match {scan_in*} [get_full_name $port]] ? [continue] : $port}}]
set other_outputs [lmap port [all_outputs] {expr {[string match {scan_out*} [get_full_name $port]] ? [continue] : $port}}]
set_false_path -hold -from $other_inputs
set_false_path -hold -to $other_outputs
# the scan inputs' minimum delay counted 25 ps earlier, as in eco_shift.tcl,
# for the flat reading across both levels
set_input_delay {*}$test_reference -clock_fall -min -25 [get_ports {scan_in[*]}]
hold_report "shift mode before the repair"
hold_fix "shift mode"
write_swaps $::env(REPORTS_DIR)/5_5_hold_shift_swaps.txt shift
write_db $::env(RESULTS_DIR)/5_5_hold.odb
