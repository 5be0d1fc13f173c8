# slew repair on the routed layout
# In run r3 sign-off's extraction read 324.2 ps on 18 loads of one placement
# buffer's net (u_scales/place2276, a BUFx5 in LVT with 67 loads), over the
# kit's 320 ps, where the flow's estimate had kept it under. The driver of
# every signal net with a load over 310 ps at the slow corner, by the routed
# layout's extraction, takes the SLVT flavour of its cell, which has the same
# footprint and pins, so no wire changes. Clock buffers keep theirs, since a
# faster leaf would move its registers' hold. The extraction runs in a
# session of its own (finish_slew_drivers.tcl): here it would drop the
# routing's patches from the final database (15,055 M2 min-area markers at
# sign-off when it did).
set list $::env(OBJECTS_DIR)/6_slew_drivers.txt
file delete $list
exec $::env(OPENROAD_EXE) -no_init -threads 2 -exit flow/wge_dequant/finish_slew_drivers.tcl >@ stdout 2>@ stderr
if {![file exists $list]} {
  utl::error FLW 17 "slew: the driver search wrote no list"
}

set swapped 0
set file [open $list]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name slew
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    utl::warn FLW 15 "slew: $name ($master, $slew ps) has no faster flavour"
    continue
  }
  set faster [[ord::get_db] findMaster ${base}SL]
  if {$faster eq "NULL"} {
    utl::warn FLW 16 "slew: no master ${base}SL for $name"
    continue
  }
  $inst swapMaster $faster
  utl::report "slew: $name $master -> ${base}SL ($slew ps)"
  incr swapped
}
close $file
utl::report "slew: $swapped drivers swapped to SLVT"
