foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# constraints without driving cells
# write_timing_model would count an input's driving cell into every arc of
# the model, and the top drives the partition pins with its own cells, so
# the placed constraints are read without set_driving_cell.
set placed [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc $::env(OBJECTS_DIR)/3_abstract.sdc
set file [open $sdc w]
foreach line [split [read $placed] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
close $placed
read_sdc $sdc

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The model takes in the clock's source latency, so it is zeroed first.
set_clock_latency -source 0 [all_clocks]

# Only one corner's libraries are loaded in a session. With several, the
# fast model takes the slow corner's delays.
set corner [dict get {WC ss BC ff} $::env(CORNER)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
