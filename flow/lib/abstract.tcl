foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints without driving cells
# write_timing_model would count an input's driving cell into every arc of
# the model, and the top drives the partition pins with its own cells, so
# the final constraints are read without set_driving_cell.
set final [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc $::env(OBJECTS_DIR)/6_abstract.sdc
set file [open $sdc w]
foreach line [split [read $final] \n] {
  # The clock tree stage's added hold uncertainty at the SRAM clock pins
  # (flow/lib/cts_repair.tcl) is a repair margin, not a constraint.
  if {![string match set_driving_cell* $line] && ![string match {set_clock_uncertainty*get_pins*} $line]} {
    puts $file $line
  }
}
close $file
close $final
read_sdc $sdc

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model takes in the clock's source latency, so it is zeroed first.
set_clock_latency -source 0 [all_clocks]

# Only one corner's libraries are loaded in a session. With several, the
# fast model takes the slow corner's delays.
set corner [dict get {WC ss BC ff TC tt} $::env(CORNER)]

# clock arrivals inside the partition
# The model's clock_tree_path arcs give the earliest and latest sink, and
# the earliest is a clock gate's enable check. The top balances each
# partition by the mean arrival at its register and SRAM clock pins, which
# goes to a file of its own beside the model.
source flow/lib/clock_latency.tcl
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set latency [clock_latency $pin core_clk]
  if {$latency ne ""} {
    lappend arrivals $latency
  }
}
if {![llength $arrivals]} {
  utl::error FLW 3 "no register clock pin of $::env(DESIGN_NAME) has a clock arrival"
}
set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $file "# register and SRAM clock pins: arrival from the clk port (ps), written by flow/lib/abstract.tcl"
puts $file [format "sinks %d mean %.1f min %.1f max %.1f" [llength $arrivals] [mean $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $file
utl::report [format "abstract: %d register and SRAM clock pins at %.1f to %.1f ps, mean %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The abstract obstructs every layer that the level occupies. A partition's
# M6 is the exception: there it has only its supply straps, which the
# abstract keeps as its VDD and VSS pins, and the top routes between them.
# Signal nets stay off M6 by the partition's MAX_ROUTING_LAYER of M5, which
# the project's target check holds. The top's own abstract, for the chip,
# obstructs every layer it occupies.
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
if {$corner eq "ss" && $::env(DESIGN_NAME) ni {wge_tile wge_dequant}} {
  write_abstract_lef -bloat_occupied_layers $lef
} elseif {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
      incr dropped $skip
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {$dropped != 1} {
    utl::error FLW 2 "expected one M6 obstruction in $lef, found $dropped"
  }
  foreach net {VDD VSS} {
    set signal [[ord::get_db_block] findNet $net]
    foreach wire [$signal getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq "M6"} {
          dict incr m6_straps $net
        }
      }
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  utl::report "abstract: M6 left open for the top, with [dict get $m6_straps VDD] VDD and [dict get $m6_straps VSS] VSS straps as pins"
}
