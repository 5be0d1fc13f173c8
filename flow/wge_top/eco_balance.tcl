# ECO, step 3 of 3, first session (started by eco.tcl): the top's clock
# leaves balanced on the routed layout, at SS, with the routing's extracted
# parasitics.
#
# The tree stage balances each leaf of the top's tree against the
# partitions on estimated clock wires (the figures in flow/wge_top/setup.tcl),
# and the routing does not keep that balance. On run f4's final top the
# top's 8,335 register clock pins arrived 14 ps earlier to 72 ps later than
# the same database's placement estimate (mean 26.6 ps later, standard
# deviation 15.4 ps), most on the branches whose nets run 100 to 160 um with
# a dozen loads; the platform's M5 and M4 figures were off the other way
# (63.8 and 87.5 ps early on average). The ECO's own routing, in contrast,
# gives back the delays of the routing before it: in f4 the final top read
# 0.9 ps later than the routed database before the ECO (standard deviation
# 2.7 ps). So the ECO sets the tree's leaves again on the extracted
# parasitics, before its hold repairs, against a target that is the mean of
# the partitions' arrivals (each partition's clock pin plus the mean
# insertion inside it, from the file beside its slow view), as in the tree
# stage. A falling-edge register counts with its falling edge, as the flat
# check counts it (scripts/clock_latency.tcl): in f4 the scan ports'
# retiming flops read 36 ps later on that edge than on the rising one.
#
# The moves are those of the tree stage's leaf balancing
# (flow/wge_top/cts_finish.tcl), with counts from delays measured on the
# routed layout, and nothing is measured again after the edits, since the
# timer estimates every net that an edit touches from placement, and those
# estimates are what this step corrects:
# - a leaf whose driver clocks its registers alone, and whose registers
#   arrive more than half a chain stage early, gets BUFx4 stages ahead of
#   that driver; one that arrives more than half a stage late gives back
#   stages of its chain;
# - an early leaf whose driver has other loads gets a BUFx12 of its own at
#   its registers' centre, with stages ahead of it for the rest; the
#   prediction counts that driver with the mean delay of the tree stage's
#   leaf drivers.
# The stage delay is the mean over the chains in place. The nets inside a
# chain and the new leaf nets are short, and the later sessions estimate
# them again (eco_session.tcl), as they do the net that stays where a
# removal joins two, and the net that a new leaf driver's registers leave;
# a routed net that gains a new load where one was keeps its extraction,
# since its wires stay where they were.
#
# Two moves of late clock gates, whose registers have no chain to give
# back, were tried on f4's routed top and left out. Moving every late gate
# up to two levels, onto the input net of the buffer that drives it, piled
# 158 gates onto the branch nets (71 loads on clknet_3_5_0_net322), and the
# output skid's registers read 669 ps against 572 before. Moving 7 gates one
# level, each onto a net of at most 16 loads, predicted 512.0 to 574.6 ps
# for the top's registers, but the later sessions' timer cannot read it: the
# extraction has no node for a moved pin, so the moved gates' registers read
# down to 435.9 ps, and with the 7 nets estimated from placement instead,
# their other loads' subtrees read down to 471.9 ps; the hold repairs that
# follow would work on either reading.
#
# The cells that this session adds, and the nets that the later sessions
# estimate again (the chains' and the new leaves'), are listed in
# 5_4_eco_balance.txt; eco.tcl legalizes the new cells with its own.
set ::eco_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
source flow/wge_top/eco_session.tcl
source flow/lib/clock_latency.tcl
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]

# the edge on which a register samples: that of its clock-to-output arc
proc active_edge {pin} {
  set key [get_property [get_property [$pin instance] liberty_cell] name]/[get_property $pin name]
  if {![info exists ::active_edges($key)]} {
    set ::active_edges($key) rise
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {"Reg Clk to Q" setup}} {
        set ::active_edges($key) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::active_edges($key)
}

# insertion of core_clk at a register clock pin on its active edge, at the
# slow corner, midway between early and late; empty where core_clk does not
# reach it
# The falling edge's time is read at the clock's source pin.
proc source_fall_time {} {
  sta::worst_slack_cmd max
  set root [get_property [get_clocks core_clk] sources]
  set paths [[lindex [$root vertices] 0] path_iterator fall max]
  set time {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk v \(clock} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$time eq ""} {
    utl::error FLW 45 "ECO clock balance: no falling edge of core_clk at its source"
  }
  return $time
}
set ::fall_time [source_fall_time]
utl::report [format "ECO clock balance: falling edge of core_clk at %.1f ps" $::fall_time]
proc sink_insertion {pin} {
  set edge [active_edge $pin]
  set values {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner name mark]
          && $name eq "core_clk" && $corner in {slow default}} {
        set time [sta::time_sta_ui [$path arrival]]
        lappend values [expr {$mark eq "v" ? $time - $::fall_time : $time}]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    return {}
  }
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# the top's register clock pins, grouped by the net that drives them
proc leaf_groups {} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set latency [sink_insertion $pin]
    if {$latency ne ""} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $latency]
    }
  }
  return $groups
}

proc pin_microns {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc driver_input {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return [list $driver {}]
  }
  list $driver [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
}

# partitions: clock pin plus the mean insertion inside, from the summary
# beside the slow view
proc view_mean {master} {
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {[file tail $file] eq "${master}_ss.lib"} {
      set summary [file rootname $file].clock
      if {![file exists $summary] || ![regexp {mean ([0-9.]+)} [read [open $summary]] -> value]} {
        utl::error FLW 40 "ECO: no mean arrival in $summary"
      }
      return $value
    }
  }
  utl::error FLW 40 "ECO: no slow view of $master among the libraries"
}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {wge_tile wge_dequant}} {
    dict set partitions [$inst getName] [view_mean $master]
  }
}
proc partition_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  dict for {inst mean} $::partitions {
    set tap [clock_latency [get_pins $inst/clk] core_clk]
    if {$tap eq ""} {
      utl::error FLW 41 "ECO: core_clk does not reach $inst/clk"
    }
    dict set found $inst [expr {$tap + $mean}]
  }
  return $found
}
set arrivals [partition_arrivals]
set target [mean [dict values $arrivals]]
dict for {inst value} $arrivals {
  utl::report [format "ECO clock balance: %s registers %.1f ps" $inst $value]
}

# the tree stage's delay chain ahead of a pin: single-load BUFx4 delays,
# nearest first
proc delay_chain {pin} {
  set chain {}
  while {1} {
    lassign [driver_input $pin] driver input
    if {[llength $driver] != 1 || [llength $input] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    if {![string match BUFx4_* [get_property $cell ref_name]] || [llength $loads] != 1
        || ![string match *delay_* [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set pin $input
  }
  return $chain
}

proc leaf_report {label groups} {
  set all {}
  foreach entries [dict values $groups] {
    lappend all {*}[lmap entry $entries {lindex $entry 1}]
  }
  utl::report [format "ECO clock balance, %s: %d top register clock pins at %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
}

set groups [leaf_groups]
leaf_report "before" $groups
utl::report [format "ECO clock balance: target %.1f ps, the partitions' mean" $target]

# the stage delay of the chains in place: from a delay buffer's input to
# its load's, on the extracted parasitics
set stages {}
dict for {net entries} $groups {
  lassign [driver_input [lindex $entries 0 0]] driver input
  if {[llength $input] != 1} {
    continue
  }
  set pin $input
  foreach cell [delay_chain $input] {
    set cell_input [get_pins -of_objects $cell -filter "direction==input"]
    set from [clock_latency $cell_input core_clk]
    set to [clock_latency $pin core_clk]
    if {$from ne "" && $to ne ""} {
      lappend stages [expr {$to - $from}]
    }
    set pin $cell_input
  }
}
if {[llength $stages] < 10} {
  utl::error FLW 46 "ECO clock balance: [llength $stages] chain stages measured, too few for a stage delay"
}
set each [mean $stages]
utl::report [format "ECO clock balance: %d chain stages, %.1f ps each" [llength $stages] $each]

# the delay of a leaf driver of the tree stage's (a BUFx12 that took a
# leaf's registers over from a driver with other loads): from its input to
# the mean of its registers
set driver_delays {}
dict for {net entries} $groups {
  lassign [driver_input [lindex $entries 0 0]] driver input
  if {[llength $input] != 1 || ![string match leaf_driver_* [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }
  set from [clock_latency $input core_clk]
  if {$from ne ""} {
    lappend driver_delays [expr {[mean [lmap entry $entries {lindex $entry 1}]] - $from}]
  }
}
if {[llength $driver_delays] < 10} {
  utl::error FLW 46 "ECO clock balance: [llength $driver_delays] leaf drivers measured, too few for their delay"
}
set driver_delay [mean $driver_delays]
utl::report [format "ECO clock balance: %d leaf drivers, %.1f ps from input to registers" [llength $driver_delays] $driver_delay]

set ::new_cells {}
set ::chain_nets {}
# A new buffer is known by the driver pin that it gives its loads, since
# insert_buffer takes -buffer_name as the start of the name (f5's first ECO
# listed the names as given, and eco.tcl found none of its 61 cells).
proc new_cell {driver_pin} {
  dict set ::new_cells [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getName] 1
}
# a net inside a chain, driven by a delay buffer, for the later sessions
proc mark_chain_net {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1 && [string match *delay_* [get_full_name [get_cells -of_objects $driver]]]} {
    dict set ::chain_nets [[sta::sta_to_db_net $net] getName] 1
  }
}
set step 0
set added 0
set removed 0
set shared 0
set split 0
set late_kept 0
set predicted {}
dict for {net entries} $groups {
  set now [mean [lmap entry $entries {lindex $entry 1}]]
  set pins [lmap entry $entries {lindex $entry 0}]
  set count [expr {int(round(($target - $now) / $each))}]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==input"]
  lassign [driver_input [lindex $pins 0]] driver input
  set exclusive [expr {[llength $input] == 1 && [llength $loads] == [llength $pins]
    && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]}]
  # An early leaf whose driver has other loads gets a BUFx12 of its own at
  # its registers' centre first, as at the tree stage, and the delays go
  # ahead of that; a late one is left.
  set offset 0.0
  if {$count > 0 && !$exclusive} {
    set count [expr {int(round(($target - $now - $driver_delay) / $each))}]
    if {$target - $now < $driver_delay / 2.0 || $count < 0} {
      set count 0
    } else {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [pin_microns $pin] x y
        lappend xs $x
        lappend ys $y
      }
      set buffer eco_leaf_driver_$step
      incr step
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [mean $xs] [mean $ys]] -buffer_name $buffer
      dict set ::chain_nets [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getName] 1
      lassign [driver_input [lindex $pins 0]] driver input
      # the net that the registers left, whose extraction still holds them
      # and has no node for the new driver's input
      dict set ::chain_nets [[sta::sta_to_db_net [get_nets -of_objects $input]] getName] 1
      new_cell $driver
      set offset $driver_delay
      incr split
    }
  }
  if {$count != 0 && !$exclusive && !$offset} {
    incr shared
    set count 0
  }
  if {$count < 0} {
    set chain [delay_chain $input]
    if {[llength $chain] < -$count} {
      incr late_kept
    }
    set count [expr {max($count, -[llength $chain])}]
  }
  if {$count > 0} {
    set location [pin_microns $input]
    for {set i 0} {$i < $count} {incr i} {
      set buffer eco_leaf_delay_$step
      incr step
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input -location $location -buffer_name $buffer
      set driver [lindex [driver_input $input] 0]
      new_cell $driver
      mark_chain_net $input
      mark_chain_net [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      incr added
    }
  } elseif {$count < 0} {
    set late [lrange [delay_chain $input] 0 [expr {-$count - 1}]]
    set names [lmap cell $late {[sta::sta_to_db_inst $cell] getName}]
    remove_buffers {*}$late
    foreach buffer $names {
      if {[$block findInst $buffer] ne "NULL"} {
        utl::error FLW 42 "ECO clock balance: delay buffer $buffer ahead of $net was not removed"
      }
      dict unset ::new_cells $buffer
    }
    # The removal joins the nets around each buffer into one, and the one
    # that stays may be a short chain net whose extraction has no node for
    # its new driver and loads: in run f7 a whole chain ahead of an error
    # buffer's leaf went, the chain's last net (net3867) took over its fan-
    # out buffer's net with 7 loads over 125 um, and the hold repairs read
    # that net's old stub, so the leaves' registers came 40 ps early on the
    # ECO's reading and its hold repair passed a path that sign-off read at
    # -13.0 ps at FF. The net that stays is estimated again, whatever
    # drives it.
    dict set ::chain_nets [[sta::sta_to_db_net [get_nets -of_objects $input]] getName] 1
    incr removed [llength $late]
  }
  foreach entry $entries {
    dict lappend predicted $net [list [lindex $entry 0] [expr {[lindex $entry 1] + $offset + $count * $each}]]
  }
}
leaf_report "predicted from the stage delay" $predicted
utl::report "ECO clock balance: $added delay buffers added, $removed removed, $split leaf drivers added; $shared leaves off the target with a driver that has other loads, $late_kept late leaves with too short a chain, left"

# the latest leaves as predicted, for the record
set late {}
dict for {net entries} $predicted {
  lappend late [list [mean [lmap entry $entries {lindex $entry 1}]] $net [llength $entries]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
  lassign $item now net count
  utl::report [format "ECO clock balance: late leaf %s, %d registers at %.1f ps" $net $count $now]
}

foreach name [dict keys $::new_cells] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 48 "ECO clock balance: new cell $name is not found in the database"
  }
}
set file [open $::env(RESULTS_DIR)/5_4_eco_balance.txt w]
puts $file "# written by flow/wge_top/eco_balance.tcl: the cells that the clock leaf balance added, and the nets that the later sessions estimate again"
foreach name [dict keys $::new_cells] {
  puts $file "cell $name"
}
foreach name [dict keys $::chain_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file "net $name"
  }
}
close $file
write_db $::env(RESULTS_DIR)/5_4_eco_balance.odb
