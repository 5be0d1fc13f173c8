# ECO on the routed database: electrical repair with the extracted
# parasitics, then incremental global routing and detailed routing of the
# nets that changed, and fill again.
#
# Reads the route stage's result (5_route.odb, 5_route.sdc) and extracts it
# as the finishing stage does, at the slow corner, where sign-off judges
# slew and capacitance. Where repair changes nothing
# the database is left as it is. Otherwise 5_route.odb is written again,
# and eco_changes.txt lists what changed; the finishing stage counts that
# file among its inputs, so that the layout, the GDS and the abstract are
# made again from the repaired database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_eco.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [cell_masters]

# Slew and capacitance repair with a margin, since sign-off's own extraction
# reads a few ps away from this one.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -verbose

set after [cell_masters]
set changes {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    lappend changes "added $name $master"
  } elseif {[dict get $before $name] ne $master} {
    lappend changes "resized $name [dict get $before $name] to $master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend changes "removed $name $master"
  }
}
if {![llength $changes]} {
  utl::report "eco: nothing to repair"
  exit
}
foreach change $changes {
  utl::report "eco: $change"
}

# The changed cells are placed legally among the unchanged ones, which stay
# where they are; then every net of a changed cell is routed again.
set changed {}
foreach change $changes {
  set name [lindex $change 1]
  if {[set inst [$block findInst $name]] ne "NULL"} {
    lappend changed $inst
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# The routing layers are the database's, set at the floorplan.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set file [open $::env(RESULTS_DIR)/eco_changes.txt w]
puts $file "# written by flow/lib/eco.tcl: cells that the ECO on the routed database changed"
puts $file [join $changes \n]
close $file
utl::report "eco: [llength $changes] cells changed, [llength $nets] nets routed again"
