# slew repair on the routed layout
# In run r3 sign-off's extraction read 324.2 ps on 18 loads of one placement
# buffer's net (u_scales/place2276, a BUFx5 in LVT with 67 loads), over the
# kit's 320 ps, where the flow's estimate had kept it under. Here the routed
# layout is extracted, and the driver of every net with a load over 310 ps
# at the slow corner takes the SLVT flavour of its cell, which has the same
# footprint and pins, so no wire changes. Clock buffers keep theirs, since a
# faster leaf would move its registers' hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_slew.spef
read_spef $::env(OBJECTS_DIR)/6_slew.spef

set slew_limit 310.0
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
  }
}

proc worst_load_slew {drivers} {
  set worst 0.0
  dict for {name cell} $drivers {
    foreach driver [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
  }
  return $worst
}
set before [worst_load_slew $drivers]

set swapped 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    utl::warn FLW 15 "slew: $name ($master) has no faster flavour"
    continue
  }
  set faster [[ord::get_db] findMaster ${base}SL]
  if {$faster eq "NULL"} {
    utl::warn FLW 16 "slew: no master ${base}SL for $name"
    continue
  }
  $inst swapMaster $faster
  utl::report "slew: $name $master -> ${base}SL"
  incr swapped
}
utl::report "slew: $swapped drivers swapped to SLVT"

utl::report [format "slew: worst load of those nets %.1f ps before, %.1f ps after" $before [worst_load_slew $drivers]]
