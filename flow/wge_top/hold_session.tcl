# Hold after the ECO (hold_shift.tcl and hold.tcl): the libraries with the
# clock gates' open-gate copies, the database named in ::hold_db, the
# extraction of the ECO's routing at both corners, and the repairs.
#
# The ECO repairs hold with a margin of 15 ps and then routes every signal
# net again, with no repair after that routing. In run f10 that routing took
# up to 17.9 ps of the margin back, and sign-off read functional hold at
# -2.9 ps (SS) and -1.9 ps (FF) on scan hops. Here the routed layout is read
# as it stands, and the repairs only swap cells for their twins in another
# threshold voltage, whose outline and pins are the same, so the placement
# and the routing stay as they are. A trial on f10's routed top that added
# delay buffers instead, and routed their nets again incrementally, stopped
# on a pin without an access point (DRT-1231) and then read over 2,600
# markers in the first pass of detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# clock gates held open in shift mode (see eco_session.tcl)
source flow/lib/open_gate.tcl
set open_gate_cells 0
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap library $::env($key) {open_gate_library $library $::env(OBJECTS_DIR)/open_gate_$corner}]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::hold_db
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_hold_routed.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The margin covers the difference between this reading and sign-off's on
# the same routing (on f10's routed top the two agreed to 0.1 ps on the
# worst endpoints) and the typical corner, which this session does not load.
set hold_margin [expr {[info exists ::env(HOLD_FIX_MARGIN)] ? $::env(HOLD_FIX_MARGIN) : 5}]
# A cell is slowed only where setup through it keeps this much.
set hold_setup_floor 30

proc hold_report {label} {
  utl::report [format "%s: worst hold slack %.1f ps, %d endpoints under 0, worst setup slack %.1f ps" $label \
    [worst_slack -min] [sta::endpoint_violation_count min] [worst_slack -max]]
}

proc pin_slack {pin side} {
  set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  expr {[string is double -strict $value] ? $value : 1e6}
}

# the same cell in the next threshold voltage, slower (up) or faster (down)
set vt_order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
proc vt_twin {inst direction} {
  set name [[$inst getMaster] getName]
  foreach suffix $::vt_order {
    if {[string match *$suffix $name]} {
      set index [expr {[lsearch $::vt_order $suffix] + ($direction eq "up" ? 1 : -1)}]
      if {$index < 0 || $index >= [llength $::vt_order]} {
        return NULL
      }
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]][lindex $::vt_order $index]]
    }
  }
  return NULL
}

# The shift-mode session cannot see functional setup, so it leaves the
# cells whose output had less than 60 ps of it in the functional session
# (the floor and a threshold voltage step of a small cell at SS).
set setup_guard {}
proc setup_guarded {pin} {
  expr {[dict exists $::setup_guard $pin] && [dict get $::setup_guard $pin] < $::hold_setup_floor + 30}
}

set hold_swaps {}
proc swap_vt {inst master reason} {
  lappend ::hold_swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName] $reason]
  $inst swapMaster $master
}
proc undo_swap {inst} {
  lassign [lindex $::hold_swaps end] name old
  $inst swapMaster [[ord::get_db] findMaster $old]
  set ::hold_swaps [lrange $::hold_swaps 0 end-1]
}

# the cells of an endpoint's worst hold path, nearest the endpoint first,
# with the output pin of each; the clock network and the partitions are left
proc hold_path_cells {pin} {
  set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set cells {}
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
    set net [[sta::sta_to_db_pin $path_pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lappend cells [list $inst [get_full_name $path_pin]]
  }
  return $cells
}

# hold: each endpoint under the margin gets the cells of its worst path
# slowed one threshold voltage at a time, nearest the endpoint first, as
# long as setup through the cell keeps its floor and no slew limit breaks.
# Ports and endpoints that no swap lifts are listed, not repaired.
proc hold_fix {label} {
  set pins [lmap end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::hold_margin] {get_property $end endpoint}]
  utl::report [format "%s: %d endpoints under %.1f ps" $label [llength $pins] $::hold_margin]
  set left {}
  set swaps 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      dict set left $name [format "port, %.1f ps" [pin_slack $pin min]]
      continue
    }
    foreach attempt {1 2 3 4 5 6} {
      if {[pin_slack $pin min] >= $::hold_margin} {
        break
      }
      set swapped 0
      foreach entry [hold_path_cells $pin] {
        lassign $entry inst output
        set master [vt_twin $inst up]
        if {$master eq "NULL" || [dict exists $::slew_cells [$inst getName]] || [setup_guarded $output]} {
          continue
        }
        set before [pin_slack $pin min]
        set slews [sta::max_slew_violation_count]
        swap_vt $inst $master "hold $name"
        if {[pin_slack [get_pins $output] max] < $::hold_setup_floor || [sta::max_slew_violation_count] > $slews
            || [pin_slack $pin min] <= $before} {
          undo_swap $inst
          continue
        }
        set swapped 1
        incr swaps
        break
      }
      if {!$swapped} {
        break
      }
    }
    if {[pin_slack $pin min] < $::hold_margin} {
      dict set left $name [format "%.1f ps after the swaps" [pin_slack $pin min]]
    }
  }
  dict for {name reason} $left {
    utl::warn FLW 50 "$label: hold endpoint $name left to sign-off ($reason)"
  }
  utl::report "$label: $swaps cells slowed"
  hold_report "$label after the repair"
}

proc write_swaps {file mode} {
  set out [open $file w]
  puts $out "# written by flow/wge_top/hold*.tcl: cells swapped in $mode mode after the ECO (cell, old master, new master, reason)"
  foreach swap $::hold_swaps {
    puts $out [join $swap "  "]
  }
  close $out
}

# signal slew: the driver of each pin over its limit is taken one threshold
# voltage faster, which keeps its outline and pins
set slew_cells {}
proc slew_fix {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swaps 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 53 "slew: $name has no single driver among the top's cells"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $::slew_cells [$inst getName]]} {
      continue
    }
    set master [vt_twin $inst down]
    if {$master eq "NULL"} {
      utl::warn FLW 53 "slew: the driver of $name, [$inst getName] ([[$inst getMaster] getName]), has no faster twin"
      continue
    }
    set count [sta::max_slew_violation_count]
    swap_vt $inst $master "slew $name"
    if {[sta::max_slew_violation_count] >= $count} {
      undo_swap $inst
      utl::warn FLW 53 "slew: a faster [$inst getName] leaves $name over its limit"
      continue
    }
    dict set ::slew_cells [$inst getName] 1
    incr swaps
  }
  utl::report "slew: $swaps drivers taken faster, [sta::max_slew_violation_count] pins over their limit"
}
