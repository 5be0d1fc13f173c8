# ECO, step 3 of 3, second session (started by eco.tcl): hold in shift mode
# on the routed top, with the routing's own parasitics, after the clock leaf
# balance (eco_balance.tcl).
#
# Shift mode has a session of its own because its constraints are read as
# sign-off reads them, with the port delays counted from a register's
# arrival (-reference_pin), and OpenSTA stops (std::runtime_error, signal 6)
# once the clocks of such constraints are deleted, even after
# unset_input_delay (a trial on run f3's routed top). The functional session
# (eco.tcl) then starts afresh. The scan inputs go through falling-edge
# retiming flops (rtl/top/wge_scan_ports.sv), whose hold against the port
# budget only this reading times: with the delays counted from the clock's
# source, as before, the scan ports had to be left out of the repair.
set ::eco_db $::env(RESULTS_DIR)/5_4_eco_balance.odb
set ::eco_lists [list $::env(RESULTS_DIR)/5_4_eco_balance.txt]
source flow/wge_top/eco_session.tcl

# wires off before the repairs
# Every signal net is routed again after the repairs (eco.tcl), so the wires
# and guides go first. With them in place, the resizer of this OpenROAD
# legalizes and routes its changes globally in the routed layout, and in run
# f3 that stopped the shift-mode repair after 19 buffers with GRT-0232
# (routing congestion too high). A trial on f3's routed top with the wires
# and guides removed ran both repairs to their end (1,023 and 137 buffers).
# The timer keeps the routed parasitics read in eco_session.tcl.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  $net clearGuides
}
utl::report "ECO: wires and guides of $unwired nets removed"

# cells as they stand, for eco.tcl to find what the ECO adds, grows or moves
# One cell a line: name, master, x, y and placement status, split by eco.tcl
# at its last four spaces (the database's names hold backslashes, which a
# Tcl list would take as escapes).
remove_fillers
set file [open $::env(RESULTS_DIR)/5_4_eco_before.txt w]
puts $file "# written by flow/wge_top/eco_shift.tcl: the top's cells before the ECO's repairs"
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] " "] [$inst getPlacementStatus]"
}
close $file

# shift mode
# The constraints are read as the functional stages read theirs after the
# tree, with each port delay counted from the register chosen at the mean
# arrival of test_clk. Case analysis stays as the constraints set it, and the
# library copies let the clock through the gates that SE holds open. The
# scan ports are repaired with the registers; every other port takes its
# hold from the functional session, whose minimum budgets are the same.
set ::clock_tree_built 1
source [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
set other_inputs [lmap port [all_inputs] {expr {[string match {scan_in*} [get_full_name $port]] ? [continue] : $port}}]
set other_outputs [lmap port [all_outputs] {expr {[string match {scan_out*} [get_full_name $port]] ? [continue] : $port}}]
set_false_path -hold -from $other_inputs
set_false_path -hold -to $other_outputs
hold_report "shift mode before the ECO"
# The scan inputs' retiming flops come on top of the chains' hops here, and
# in run f4 the repair reached 3% (1,245 buffers) with them at -33.2 ps, so
# this mode took 5%. In f5, after the clock leaf balance, it reached 5%
# (1,789 buffers) at -38.3 ps with 629 endpoints under 0 (from -63.5 ps and
# 1,828). The worst was an SI pin of a distributor error buffer's register,
# below the load gates whose leaves the balance leaves up to 85 ps after
# the target that it brings the free leaves to; a chain hop from a free leaf
# into such a register loses that much hold (not traced hop by hop). This
# mode may use 10%.
# scan inputs against the flat reading
# The constraints count the scan inputs' minimum delay from the register at
# test_clk's mean arrival. Across both levels that register is a
# partition's, and at FF in f5 the flat check took u_tile2's
# activation_write_data[30], whose early falling edge (331.0 ps) came about
# 20 ps before that of the register which this session takes, while the
# retiming flops' own clock comes late (384.6 ps, on the long branch to the
# port edge). The ECO read +15 ps on the scan inputs and the flat check
# -7.0 ps. The repair here counts their minimum delay 25 ps earlier; sign-off
# and the checks read the constraints as they are.
set_input_delay {*}$test_reference -clock_fall -min -25 [get_ports {scan_in[*]}]
eco_hold_repair "shift mode" 10
hold_report "shift mode after its repair"
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
