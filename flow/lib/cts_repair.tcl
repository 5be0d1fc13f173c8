set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each pin joins the leaf net, of the tree built from its own clock net,
# whose driver is nearest, so it is clocked with the registers around it.
set ::macro_buffers {}
foreach entry $::macro_clocks {
  lassign $entry inst_name mterm net_name
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [$mterm getName]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The builder gives the clock gates a tree of their own (leaves NAME)
  # beside the registers' tree (leaves NAME_regs). A gate leaf sits a gate
  # and two or three levels above the registers, so it is taken only where
  # the clock has no register tree (run e1: SRAMs 32 to 91 ps early).
  set escaped [string map {[ \\[ ] \\] . \\.} $net_name]
  set nearest {}
  set nearest_distance {}
  foreach pattern [list "^clknet_leaf_\[0-9\]+_${escaped}_regs\$" "^clknet_leaf_\[0-9\]+_${escaped}\$"] {
    foreach net [$block getNets] {
      if {![regexp $pattern [$net getName]]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
          }
        }
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    # no tree below this net, which then drives the pin alone
    set nearest [$block findNet $net_name]
  }
  # A macro clock pin loads a leaf like several registers: in the
  # dequantizer a leaf with a register file's two clock pins and 14 flops
  # read 65.1 ps of slew at TT against 60. The pin is driven by a buffer of
  # its own, of the leaf driver's size and fed from the same net, so it
  # keeps the leaf's depth.
  set leaf_driver {}
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set pin [$inst findITerm [$mterm getName]]
  if {$leaf_driver ne ""} {
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    $pin connect $parent
    lappend ::macro_buffers [list $inst_name [$mterm getName] [[$leaf_driver getMaster] getName] $pin_x $pin_y]
  } else {
    $pin connect $nearest
  }
  utl::report [format "%s/%s on %s, %.1f um from its driver" $inst_name [$mterm getName] [$nearest getName] \
    [expr {$nearest_distance eq "" ? 0.0 : $nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# buffers at the macro clock pins
# Parasitics are estimated after the pins move and before the buffers go
# in, since the resizer stops on a netlist changed behind its estimate
# (EST-0104).
if {[llength $::macro_buffers]} {
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::macro_buffers {
    lassign $entry inst_name pin_name master pin_x pin_y
    insert_buffer -buffer_cell $master -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name [string map {/ _ [ _ ] _ . _ \\ {}} $inst_name]_${pin_name}_buffer
  }
  utl::report "macro clock pins with buffers of their own: [llength $::macro_buffers]"
}

# Port delays were set before the tree against the ideal clock. Deleting
# the clocks removes them with every other constraint that names a clock,
# and case analysis is lifted so that the next mode can set its own.
# OpenSTA can't delete an input delay that has a reference pin, so only the
# last mode read takes its port delays from the propagated mean arrival.
proc read_mode_constraints {sdc tree_built} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  delete_clock [all_clocks]
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  set ::clock_tree_built $tree_built
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# shift mode hold
# The functional constraints hold scan_en low, which leaves the scan paths
# out, so their hold is repaired first against the shift constraints. Port
# delays count from the clock's source in this pass, so port paths are left
# to the functional pass, whose minimum budgets are the same.
if {$::env(LEVEL_SHIFT_SDC) ne ""} {
  read_mode_constraints $::env(LEVEL_SHIFT_SDC) 0

  # The kit's clock gates pass no rising edge with SE held at 1, which leaves
  # the registers behind them untimed, so the test enables are left free for
  # this repair, which then also sees the functional paths in test_clk.
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_path_exceptions -hold -from [all_inputs]
  unset_path_exceptions -hold -to [all_outputs]
}

# functional mode at both corners
# Later stages read the constraints written after this step.
read_mode_constraints $::env(LEVEL_SDC) 1

# hold margin at the SRAM inputs
# On the register tree the SRAM clock pins arrive with the registers, and
# the write data, address and enables that the registers launch reach them
# with little to spare. A trial of the tile at 3 threads repaired them to
# +8.0 ps at the global route stage, and sign-off read -2.9 ps at FF on
# three error SRAM write data pins, 10.9 ps less. Their clock pins take a
# hold uncertainty of MACRO_HOLD_UNCERTAINTY here, which the written
# constraints carry to the global route stage's repair; the abstract leaves
# it out of the partition's model.
if {[llength $::macro_clocks] && [env_var_exists_and_non_empty MACRO_HOLD_UNCERTAINTY]} {
  foreach entry $::macro_clocks {
    lassign $entry inst_name mterm
    set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $inst_name/[$mterm getName]]
  }
  utl::report "hold uncertainty $::env(MACRO_HOLD_UNCERTAINTY) ps at [llength $::macro_clocks] SRAM clock pins"
}
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 10 "timing repair stopped: $message"
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
