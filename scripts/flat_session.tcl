# timing groups on output pins in the ASAP7 cell Liberty
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF, not $mode and $corner"
}
set check_out [setting CHECK_OUT build/checks]

# inputs
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set cell_libraries [setting FLAT_CELL_LIBS {}]
set sram_libraries [setting FLAT_SRAM_LIBS \
  [lmap macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {string cat $nldm/$macro.lib}]]
set pll_library [setting FLAT_PLL_LIB ip/npu_pll/npu_pll_[string tolower $corner].lib]

set tile_results build/wge_tile/results/asap7/wge_tile/base
set dequant_results build/wge_dequant/results/asap7/wge_dequant/base
set top_results build/wge_top/results/asap7/wge_top/base
set netlists [list \
  [setting FLAT_TILE_NETLIST $tile_results/6_final.v] \
  [setting FLAT_DEQUANT_NETLIST $dequant_results/6_final.v] \
  [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
set spef_files [dict create \
  wge_top [setting FLAT_TOP_SPEF $top_results/6_final.spef] \
  wge_tile [setting FLAT_TILE_SPEF $tile_results/6_final.spef] \
  wge_dequant [setting FLAT_DEQUANT_SPEF $dequant_results/6_final.spef]]

set sdc [setting FLAT_SDC constraints/wge_top.$mode.sdc]

# Without parasitics every wire is ideal and the figures are estimates. Only FLAT_NO_SPEF=1 allows that, to keep
# a missing SPEF from passing unnoticed.
set estimate [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set inputs [concat $cell_libraries $sram_libraries [list $pll_library] $netlists [list $sdc]]
if {!$estimate} {
  lappend inputs {*}[dict values $spef_files]
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {![llength $cell_libraries]} {
  lappend missing "standard cell Liberty (FLAT_CELL_LIBS)"
}
if {[llength $missing]} {
  error "missing inputs: [join $missing {, }]"
}

# clock gates held open
# The session reads a copy of each library in which a clock gate held open by SE passes the clock, as the cell
# does (flow/lib/open_gate.tcl).
source flow/lib/open_gate.tcl
set open_gate_cells 0
set cell_libraries [lmap library $cell_libraries {open_gate_library $library [file join $::check_out flat_liberty]}]

# libraries
# The standard cells are read first, so that the session's units are theirs (ps, fF). The SRAM views are
# typical only.
foreach library [concat $cell_libraries $sram_libraries [list $pll_library]] {
  read_liberty $library
}

# netlists
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes wge_top} linked] || !$linked} {
  error "wge_top does not link: $linked"
}

# partitions
# Each copy must be the partition's own netlist. A Liberty view of the same name would hide every path inside it.
set partitions {}
set partition_modules {}
set partition_sizes {}
foreach {module copies} {wge_tile 4 wge_dequant 1} {
  if {[llength [get_lib_cells -quiet */$module]]} {
    error "a Liberty view of $module is loaded"
  }
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] != $copies} {
    error "wge_top holds [llength $instances] copies of $module, not $copies"
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    set count [llength [get_cells -quiet $name/*]]
    if {![get_property $instance is_hierarchical] || $count == 0} {
      error "$name is not linked to the netlist of $module"
    }
    lappend partitions $name
    dict set partition_modules $name $module
    dict set partition_sizes $name $count
  }
}

proc owner_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# parasitics
# The top goes first. A partition's SPEF then adds its side of each boundary net to the top's network of the
# same net instead of replacing it.
set unannotated_drivers {}
set unloaded_count 0
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
if {$estimate} {
  puts "estimate: FLAT_NO_SPEF=1, no parasitics are read and every wire is ideal"
} else {
  read_spef [dict get $spef_files wge_top]
  foreach partition $partitions {
    read_spef -path $partition [dict get $spef_files [dict get $partition_modules $partition]]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set listing 2
    } elseif {$listing && [string trim $line] ne ""} {
      lappend unannotated_drivers [list [string trim $line] [lindex {{} none partial} $listing]]
    }
  }

  # A driver whose net reaches no load has no wire to extract, so only the others count.
  set loaded {}
  foreach driver $unannotated_drivers {
    set name [lindex $driver 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      lappend loaded [list {*}$driver "not found"]
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && [$other is_leaf]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend loaded [list {*}$driver "loads $loads"]
    }
  }
  set unloaded_count [expr {[llength $unannotated_drivers] - [llength $loaded]}]
  set unannotated_drivers $loaded
}

# constraints
# The SDC counts its port budgets from the propagated mean arrival once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock sinks
# Every register clock pin, and the clock pins of every SRAM. The write clock of the register file has only
# checks and no clock-to-output arc, so the timer does not list it among the registers. The PLL's reference
# input is listed there but is no sink of the tree. Clock gates are counted apart from the registers.
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gate_pins [lmap gate $gate_cells {get_pins [get_full_name $gate]/CLK}]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell ne "npu_pll" && ![string match ICG* $cell]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set memories_without_clock {}
foreach memory $memories {
  set found 0
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin name] in {clk rclk wclk}} {
      dict set sinks [get_full_name $pin] $pin
      incr found
    }
  }
  if {!$found} {
    lappend memories_without_clock [get_full_name $memory]
  }
}

# planted fault
# FLAT_PLANT=1 disconnects the clock pins of one flop and one SRAM, which the session must report as
# unclocked.
set planted {}
if {[setting FLAT_PLANT 0] eq "1"} {
  set flop [lindex [lsort [lsearch -all -inline -glob [dict keys $sinks] */CLK]] 0]
  set memory [lindex [lsort [lsearch -all -inline -glob [dict keys $sinks] */clk]] 0]
  foreach name [list $flop $memory] {
    set pin [get_pins $name]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    lappend planted $name
  }
}

# mode clocks
set mode_clocks [dict get {func {core_clk ring_clk} shift {test_clk}} $mode]

# The early or the late arrival of one edge at a pin, with its clock and the source edge that it comes from,
# read from the tags of the pin's clock paths. A list of clocks limits the search to them.
proc clock_arrival {pin edge side {clocks {}}} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      continue
    }
    if {[llength $clocks] && $clock ni $clocks} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![llength $found] || ($side eq "max" ? $time > [lindex $found 2] : $time < [lindex $found 2])} {
      set found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $time]
    }
  }
  $paths finish
  return $found
}

# A sink is clocked when both its edges arrive from the mode's clocks. A register that either edge misses is
# never checked, which must not pass unnoticed.
proc unclocked {pins} {
  set names {}
  foreach pin $pins {
    foreach edge {rise fall} {
      if {![llength [clock_arrival $pin $edge max $::mode_clocks]]} {
        lappend names [get_full_name $pin]
        break
      }
    }
  }
  return $names
}

sta::find_timing
set unclocked_sinks [unclocked [dict values $sinks]]
set unclocked_gates [unclocked $gate_pins]

proc coverage_failures {} {
  set failures {}
  if {[llength $::memories_without_clock]} {
    lappend failures "[llength $::memories_without_clock] SRAMs without a clock pin"
  }
  if {[llength $::unclocked_sinks]} {
    lappend failures "[llength $::unclocked_sinks] register clock pins without an arrival of\
      [join $::mode_clocks { or }]"
  }
  return $failures
}

proc coverage_row {} {
  format "%-6s %-6s %-18s %9d %11d %9d %11d" $::mode $::corner [join $::mode_clocks ,] [dict size $::sinks] \
    [llength $::unclocked_sinks] [llength $::gate_pins] [llength $::unclocked_gates]
}

proc coverage_lines {} {
  set lines [list [format "  clock sinks: %d register clock pins (%d SRAMs), %d clock gates" [dict size $::sinks] \
    [llength $::memories] [llength $::gate_pins]]]
  lappend lines [format "  without an arrival of %s: %d register clock pins, %d clock gates" \
    [join $::mode_clocks { or }] [llength $::unclocked_sinks] [llength $::unclocked_gates]]
  if {[llength $::planted]} {
    lappend lines "  planted: clock pins disconnected at [join $::planted {, }]"
  }
  return $lines
}

proc session_notes {} {
  set notes [list "netlists: [join $::netlists {, }]"]
  set copies [lmap partition $::partitions {
    format "%s (%s, %d cells)" $partition [dict get $::partition_modules $partition] \
      [dict get $::partition_sizes $partition]
  }]
  lappend notes "partitions linked to their netlists: [join $copies {, }]"
  if {$::estimate} {
    lappend notes "estimate: no parasitics read (FLAT_NO_SPEF=1), every wire is ideal"
  } else {
    lappend notes "parasitics: [join [dict values $::spef_files] {, }]"
    lappend notes [format "unannotated drivers: %d with loads (limit %s), %d without" \
      [llength $::unannotated_drivers] $::unannotated_limit $::unloaded_count]
  }
  lappend notes "SRAM arcs come from typical-only views"
  lappend notes "clock gates: $::open_gate_cells cells read with the open gate's arcs and function (SE passes the clock)"
  return $notes
}

proc listing {title items} {
  if {![llength $items]} {
    return {}
  }
  set lines [list "" "  $title (first 20 of [llength $items])"]
  foreach item [lrange $items 0 19] {
    lappend lines "    $item"
  }
  return $lines
}
