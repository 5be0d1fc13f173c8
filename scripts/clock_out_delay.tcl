# One corner a session: with several corners loaded, OpenSTA gives the fast
# view the slow corner's delays.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set corner [setting HANDOFF_CORNER]
set odb [setting HANDOFF_ODB]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set libraries [setting HANDOFF_LIBS]
set out [setting HANDOFF_ROW]
foreach path [concat $libraries [list $odb $spef $sdc]] {
  if {![file readable $path]} {
    error "missing input: $path"
  }
}

# timing groups on output pins in the ASAP7 cell Liberty
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb

# The SPEF's own divider is used while it is read, since sign-off writes
# its parasitics with "|" and the flow with "/".
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The SDC counts its port budgets from the propagated mean arrival once the
# tree is marked as built, and reads its corner from SIGNOFF_CORNER.
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::find_timing

# clock path nets
# Every net from the PLL output to the port must carry its parasitics, or
# the delay is that of ideal wires.
set root [get_pins u_pll/CLK_OUT]
set port_pin [sta::get_port_pin [get_ports clk_out]]
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}

# The early or late arrival of a rising edge of one clock at a pin.
proc arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# clk_out is a generated clock on its port, so its arrival there is the
# insertion from the PLL output, which the core clock's own arrival at the
# root (its edge time) is taken from.
set delays {}
foreach side {min max} {
  set at_port [arrival $port_pin clk_out $side]
  set at_root [arrival $root core_clk $side]
  if {$at_port eq "" || $at_root eq ""} {
    error "no arrival of clk_out at its port or of core_clk at u_pll/CLK_OUT ($side)"
  }
  lappend delays [expr {$at_port - $at_root}]
}
lassign $delays early late
set delay [expr {($early + $late) / 2.0}]

# The nets of the clock path, driver to port, must all be annotated.
set path_unannotated {}
foreach driver $unannotated {
  if {[string match u_clocking/* $driver] || [string match *clk_out* $driver] || [string match u_pll/* $driver]} {
    lappend path_unannotated $driver
  }
}

set engine_arrival [mean_clock_arrival core_clk]
set neighbour_arrival [expr {$::neighbour_arrival * [neighbour_scale $corner]}]

set file [open $out w]
puts $file [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f,%d" $corner $delay $early $late $engine_arrival $neighbour_arrival \
  [llength $unannotated]]
close $file
puts [format "clk_out %s: %.1f ps (early %.1f, late %.1f), core_clk mean arrival %.1f ps, neighbours %.1f ps" \
  $corner $delay $early $late $engine_arrival $neighbour_arrival]
puts "unannotated drivers: [llength $unannotated]"
foreach driver [lrange $unannotated 0 19] {
  puts "  $driver"
}
if {[llength $path_unannotated]} {
  error "unannotated drivers on the clock path: [join $path_unannotated {, }]"
}
