# ECO, step 3 of 3 (Makefile, eco-wge_top): hold on the routed top, in both
# modes, with the routing's own parasitics, and every signal net routed
# again.
#
# The clock tree stage repairs hold with its clock wire estimate, and the
# global route stage again with the global routes' layer figures, which put
# the clock differently (run d1: that stage's repair stopped at its buffer
# limit with -48.4 ps, and sign-off read -20.3 ps at FF on 167 scan inputs
# of the routed layout). Shift mode is not repaired before this step (see
# config.mk), and sign-off read -27.6 ps at SS there on three chain hops.
# Here the routed layout's extracted parasitics (eco_extract.tcl) are read
# at both corners, hold is repaired in shift mode and then in the
# functional mode, each with a margin, and only the new and grown cells move.
# Every signal net is then routed again, globally and in detail, with
# antenna repair as in the route stage, and the fill goes in.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# clock gates held open in shift mode
# Without the library copies the timer clocks none of the top's registers in
# shift mode beyond the ones on the ring tree: the lock gate's enable is
# constant 0 there and its GCLK is taken as 0, and every gate with SE at 1
# passes no rising edge. The flat check of f1's databases with every
# register clocked found shift hold at -55.3 ps at FF on 140 endpoints that
# this repair had not seen.
source flow/lib/open_gate.tcl
set open_gate_cells 0
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap library $::env($key) {open_gate_library $library $::env(OBJECTS_DIR)/open_gate_$corner}]
}
utl::report "ECO: $open_gate_cells clock gates read with their open-gate arcs and function"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# wires off before the repairs
# Every signal net is routed again after the repairs (below), so the wires
# and guides go first. With them in place, the resizer of this OpenROAD
# legalizes and routes its changes globally in the routed layout, and in run
# f3 that stopped the shift-mode repair after 19 buffers with GRT-0232
# (routing congestion too high). A trial on f3's routed top with the wires
# and guides removed ran both repairs to their end (1,023 and 137 buffers).
# The timer keeps the routed parasitics read above; nets that the repairs
# change are estimated from placement until they are routed again.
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
est::set_parasitics_src placement
utl::report "ECO: wires and guides of $unwired nets removed"

# margins over sign-off's bar of 0: new buffers' nets are estimated until
# they are routed, and every net is routed again after the repair. In run
# e1 a margin of 5 ps left functional hold at 5.0 ps in this reading and at
# -9.2 ps in sign-off's (FF, two endpoints), so the margin covers that 14 ps
# shift (ECO_HOLD_MARGIN, in ps, sets another for a trial run).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set max_buffer_percent 3

proc hold_report {label} {
  set slack [worst_slack -min]
  set count [sta::endpoint_violation_count min]
  utl::report [format "%s: worst hold slack %.1f ps, %d endpoints under 0" $label $slack $count]
}

# cells as they stand, to find what the ECO adds, grows or moves
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set grown {}
set file [open $::env(RESULTS_DIR)/5_4_eco_clock.txt]
# split by hand: the database's names hold backslashes, which a Tcl list
# would take as escapes (the first run of e1 matched none of the grown cells,
# which stayed locked and overlapped their neighbours)
foreach line [split [read $file] \n] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] == 2 && ![string match #* $line]} {
    dict set grown [lindex $fields 0] 1
  }
}
close $file

# shift mode first
# The constraints are read as the clock tree stage reads them for its
# shift-mode repair (flow/lib/cts_repair.tcl): port delays count from the
# clock's source, since OpenSTA cannot delete an input delay with a
# reference pin (a trial that read the functional constraints first
# crashed when their clocks were deleted), and port paths are left out of
# this repair; sign-off found no port among run d1's shift misses. Case
# analysis stays as the constraints set it, and the library copies above
# let the clock through the gates that SE holds open.
set ::clock_tree_built 0
source [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
hold_report "shift mode before the ECO"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -verbose
hold_report "shift mode after its repair"

# functional mode, with the route stage's constraints; the shift
# constraints' exceptions all name its clocks, and go with them
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
hold_report "functional mode before its repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -verbose
hold_report "functional mode after its repair"
utl::report [format "functional mode: worst setup slack %.1f ps" [worst_slack -max]]

# slew and capacitance, with a margin for the routing that follows
# Every net is routed again below, and no repair comes after that. In run
# f1 the new routes left one flop's D at 343.2 ps of slew at SS (limit 320),
# on a net that a BUFx2 drives across 103 um (run e1, net2428). Drivers
# whose slew or load reads within 20% of its limit on the routed
# parasitics are repaired here (clock nets are left to eco_clock.tcl).
repair_design -slew_margin 20 -cap_margin 20 -verbose
utl::report [format "functional mode after the slew repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# placement
# Cells that were there before stay where they are, unless grown; the
# legalizer moves only new and grown cells (hold buffers over a partition
# or the PLL are first moved off, cts_hold_legalize.tcl).
set ::unplaced_db $::env(RESULTS_DIR)/5_4_eco_unplaced.odb
source flow/wge_top/cts_hold_legalize.tcl
# New cells keep a site from their neighbours, whose pin access the
# router has already settled.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
foreach inst $new_insts {
  dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $grown $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  dpl::set_padding_inst $inst 0 0
}
set unmatched [llength [lmap name [dict keys $grown] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
if {$unmatched} {
  utl::error FLW 33 "$unmatched grown clock drivers of eco_clock.tcl are not found in the database"
}
global_connect

# nets to route again: those of every cell that is new, or has another
# master or place than before
set changed_insts 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::report "ECO: $changed_insts cells new, grown or moved, $removed removed, on [dict size $nets] nets"

# routing again
# Every signal net is routed again (their wires went before the repairs),
# globally and in detail, as in the route stage. Two trials on the routed tile that rerouted only the changed nets
# (global_route -start_incremental and -end_incremental, then
# detailed_route on the kept wires) left about 200 markers, most between
# clock nets and the supply rails, that 64 iterations did not clear, and
# stopped twice on a pin without an access point (DRT-1231).
check_placement -verbose
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]

# detailed routing, with the route stage's arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log] $additional_args -verbose 1]
# A routing pass can stop with DRT-1231 on a pin that lost its access
# point (a trial on the routed tile: the SE pin of a flop whose net had not
# been touched). That pin's net loses its wires too, and the pass runs again.
proc eco_detailed_route {route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {match name} $pins {
      # the router prints the name with its brackets escaped, as the
      # database may hold it
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 on $name, whose instance is not found"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 32 "no access point on $name: its net [expr {$net eq "NULL" ? "-" : [$net getName]}] is routed again"
    }
  }
  error "detailed routing still stops after $attempt passes: $message"
}
eco_detailed_route $route_args
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_detailed_route $route_args
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 30 "the ECO left nets unrouted"
}

# Fill goes in after routing, as in the route stage: with the fill's decap
# cells in place, a trial on the routed tile left 237 markers between clock
# nets (whose rule doubles their spacing) and the decaps' supply shapes,
# and a pin without an access point (DRT-1231).
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
