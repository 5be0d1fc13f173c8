# Hold after the ECO, step 2 of 3: signal slew and hold in the functional
# mode, with the route stage's constraints.
set ::hold_db $::env(RESULTS_DIR)/5_4_eco.odb
source flow/wge_top/hold_session.tcl

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
hold_report "functional mode before the repairs"

# scan_en and test_mode are free for the slew repair, as in eco.tcl, so that
# the nets that case analysis makes constant are seen too
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
slew_fix
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
hold_fix "functional mode"
write_swaps $::env(REPORTS_DIR)/5_5_hold_func_swaps.txt functional

# functional setup at each cell output with less than 200 ps, for the
# shift-mode session's guard
set file [open $::env(RESULTS_DIR)/5_5_hold_setup.txt w]
puts $file "# written by flow/wge_top/hold.tcl: functional setup slack (ps) at the top's cell outputs under 200 ps"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slack [pin_slack $pin max]
        if {$slack < 200} {
          puts $file "[get_full_name $pin] [format %.1f $slack]"
        }
      }
    }
  }
}
close $file
write_db $::env(RESULTS_DIR)/5_5_hold_func.odb
