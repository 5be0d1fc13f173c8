# ECO, step 2 of 3 (Makefile, eco-wge_top): clock drivers against clock
# slew at TT.
#
# Sign-off judges clock slew at the typical corner, at most 60 ps at each
# register clock pin. Run d1 had 144 of 8,574 such pins over (worst
# 74.4 ps), on leaves whose driver is a tree buffer or a clock gate. This
# session loads the typical corner alone (CORNER = TC), with the routed
# top's extracted parasitics, and takes each driver of a register clock pin
# over the margin one size up in its family, in rounds until no pin is over
# or no driver can grow. A size that gains under 2 ps of slew, or makes its
# output's clock more than 5 ps earlier, is put back. Only masters change
# here: eco.tcl legalizes the grown cells and routes their nets again, from
# the list written below.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set_propagated_clock [all_clocks]

# 5 ps under the limit, for the new drivers' pin positions and wires
set limit 55.0

# sizes in each family, smallest first
set ::families {
  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
proc next_master {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return {}
  }
  foreach family $::families {
    set index [lsearch -exact $family $size]
    if {$index >= 0 && $index + 1 < [llength $family]} {
      set next [[ord::get_db] findMaster [lindex $family [expr {$index + 1}]]$suffix]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return {}
}

# every input pin in the clock network: from each clock's source through
# buffers, inverters, clock gates and other logic, to the registers. The
# clock pins of SRAMs and partitions are left out: in a trial on the routed
# tile, the leaf buffers of its SRAMs read up to 99 ps at TT here, grew to
# the largest size and gained 4 ps, while the tile's sign-off passes its
# clock slew.
proc clock_network_pins {} {
  set pins {}
  set seen {}
  set front {}
  foreach clock [all_clocks] {
    lappend front {*}[get_property $clock sources]
  }
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "NULL" || $net eq ""} {
        # a port: its net has its name
        set net [get_nets -quiet [get_full_name $driver]]
      }
      if {$net eq "NULL" || $net eq "" || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock]} {
          continue
        }
        dict set pins [get_full_name $load] $load
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
          continue
        }
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
      }
    }
    set front $next
  }
  dict values $pins
}

proc pin_slew {pin} {
  get_property $pin slew_max
}

# latest clock arrival at a driver's output
proc driver_arrival {cell} {
  # brings the arrivals up to date
  sta::worst_slack_cmd max
  set latest 0.0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set paths [[lindex [$output vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set latest [expr {max($latest, [sta::time_sta_ui [[$paths next] arrival]])}]
    }
    $paths finish
  }
  return $latest
}

# the worst slew among a driver's loads in the clock network
proc driver_load_slew {cell} {
  set worst 0.0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      if {[dict exists $::clock_pin_names [get_full_name $load]]} {
        set worst [expr {max($worst, [pin_slew $load])}]
      }
    }
  }
  return $worst
}

# Sign-off judges the clock pins of registers. Growing a tree buffer above
# them to serve the inputs of other buffers moved whole subtrees by 6 to
# 31 ps (run e1), which broke the port skew, so only register clock pins
# are judged here.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set pins [lmap pin [clock_network_pins] {expr {[dict exists $registers [get_full_name $pin]] ? $pin : [continue]}}]
set ::clock_pin_names {}
foreach pin $pins {
  dict set ::clock_pin_names [get_full_name $pin] 1
}
set grown {}
set cells {}
set original {}
set final {}
set last_round {}
for {set round 0} {$round < 5} {incr round} {
  set over 0
  set worst 0.0
  set drivers {}
  foreach pin $pins {
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} {
      continue
    }
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1 && ![get_property $driver is_port]} {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  utl::report [format "clock slew round %d: %d of %d clock pins over %.0f ps at TT, worst %.1f ps, %d drivers" \
    $round $over [llength $pins] $limit $worst [dict size $drivers]]
  # a driver grown in the last round that gained under 2 ps on its worst
  # load, or moved its clock more than 5 ps earlier, is put back, and not
  # grown again
  dict for {name entry} $last_round {
    lassign $entry cell master before arrival
    set after [driver_load_slew $cell]
    set earlier [expr {$arrival - [driver_arrival $cell]}]
    if {$before - $after < 2.0 || $earlier > 5.0} {
      replace_cell $cell $master
      if {$master eq [dict get $original $name]} {
        dict unset grown $name
      } else {
        dict set grown $name $master
      }
      dict set final $name 1
      utl::report [format "  %s: back to %s (%.1f to %.1f ps, %.1f ps earlier)" $name $master $before $after $earlier]
    }
  }
  set last_round {}
  set changed 0
  dict for {name cell} $drivers {
    if {[dict exists $final $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set next [next_master [[$inst getMaster] getName]]
    if {$next eq ""} {
      utl::report "  $name: [[$inst getMaster] getName] has no larger size"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    set before [driver_load_slew $cell]
    set arrival [driver_arrival $cell]
    if {![replace_cell $cell [$next getName]]} {
      utl::report "  $name: [$next getName] does not replace [[$inst getMaster] getName]"
      continue
    }
    dict set grown $name [$next getName]
    dict set cells $name $cell
    dict set last_round $name [list $cell $master $before $arrival]
    incr changed
  }
  if {!$changed} {
    break
  }
}

set file [open $::env(RESULTS_DIR)/5_4_eco_clock.txt w]
puts $file "# written by flow/wge_top/eco_clock.tcl: clock drivers grown, and their new masters"
# names as the database holds them (with their escapes), for eco.tcl
dict for {name master} $grown {
  puts $file "[[sta::sta_to_db_inst [dict get $cells $name]] getName] $master"
}
close $file
utl::report "clock drivers grown: [dict size $grown]"
write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
