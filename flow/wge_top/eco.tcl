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
# at both corners, hold is repaired in shift mode (in a session of its own,
# eco_shift.tcl) and then in the functional mode, each with a margin, and
# only the new and grown cells move. Every signal net is then routed again,
# globally and in detail, with antenna repair as in the route stage, and the
# fill goes in.

# the clock leaves balanced on the routed layout (eco_balance.tcl), and
# shift mode, each in a session of its own (eco_shift.tcl)
# They run every time, since they start from this step's first database.
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/wge_top/eco_balance.tcl >@ stdout 2>@ stderr
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/wge_top/eco_shift.tcl >@ stdout 2>@ stderr
set ::eco_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
set ::eco_split_nets 1
set ::eco_lists [list $::env(RESULTS_DIR)/5_4_eco_balance.txt]
source flow/wge_top/eco_session.tcl

# The extracted parasitics still describe the nets that the shift-mode
# repair split, so every net of a cell that it added is estimated again.
set before {}
set file [open $::env(RESULTS_DIR)/5_4_eco_before.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line " "]
  dict set before [join [lrange $fields 0 end-4] " "] [lrange $fields end-3 end]
}
close $file
set estimated {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $estimated [$net getName]]} {
      dict set estimated [$net getName] 1
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        utl::error FLW 35 "ECO: pin [$inst getName]/[[$iterm getMTerm] getName] of the shift-mode repair is not found in the timer"
      }
      est::estimate_parasitic_net [get_nets -of_objects $pin]
    }
  }
}
utl::report "ECO: [dict size $estimated] nets of the shift-mode repair's cells estimated from placement"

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
# The clock leaf balance's cells stood where it put them, on their loads,
# when eco_shift.tcl listed the cells, so they are legalized with the grown
# ones.
foreach name $::balance_cells {
  dict set grown $name 1
}

# functional mode, with the route stage's constraints
# It keeps shift mode's margin of 15 ps (eco_session.tcl). In run f7 this
# repair left functional hold at +15.0 ps on its own reading, and sign-off
# read -13.0 ps at FF on 21 endpoints of the rerouted layout, a shift of
# 28 ps. A margin of 30 ps was tried on f7's routed top (trial e17): the
# repair stopped at its 5% buffer limit with +8.5 ps and setup +12.9 ps
# on its reading (f7: +15.0 and +32.5 ps), because the repair spreads its
# buffers over every endpoint under the margin before it lifts the worst.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
hold_report "functional mode before its repair"
eco_hold_repair "functional mode" $max_buffer_percent
hold_report "functional mode after its repair"
utl::report [format "functional mode: worst setup slack %.1f ps" [worst_slack -max]]

# slew and capacitance, with a margin for the routing that follows
# Every net is routed again below, and no repair comes after that. In run
# f1 the new routes left one flop's D at 343.2 ps of slew at SS (limit 320),
# on a net that a BUFx2 drives across 103 um (run e1, net2428). Drivers
# whose slew or load reads within 20% of its limit on the routed
# parasitics are repaired here (clock nets are left to eco_clock.tcl).
# The functional constraints hold scan_en and test_mode at 0, and the
# repair leaves a net that case analysis makes constant: in run f4 sign-off
# read 11 scan-enable pins at the far end of scan_en's buffer tree over the
# 320 ps limit (328.1 ps at SS), after this repair. Their case analysis is
# lifted for the repair, as at placement (flow/lib/port_buffers.tcl), so
# that these nets are repaired too.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
utl::report [format "functional mode after the slew repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
# The slew repair's buffers take hold margin back (a trial on run f3's
# routed top: 27 buffers on 22 nets left functional hold at +0.6 ps), so
# hold is repaired once more after it.
eco_hold_repair "functional mode" $max_buffer_percent
utl::report [format "functional mode after the last hold repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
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
