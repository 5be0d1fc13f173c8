# drivers of nets over the slew bound, by the routed layout's extraction
# Run as a session of its own by finish_slew.tcl, since extract_parasitics
# drops the routing's patches from the database that it reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_slew.spef
read_spef $::env(OBJECTS_DIR)/6_slew.spef

set slew_bound 310.0
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bound} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] [format %.1f [expr {max($slew, [dict exists $drivers [$inst getName]] ? [dict get $drivers [$inst getName]] : 0.0)}]]
  }
}

set file [open $::env(OBJECTS_DIR)/6_slew_drivers.txt w]
dict for {name slew} $drivers {
  puts $file [list $name $slew]
}
close $file
utl::report "slew: [dict size $drivers] drivers of nets over $slew_bound ps"
