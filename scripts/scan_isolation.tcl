# The functional mode's false paths from the scan inputs and from their retiming flops hold only while each scan
# input reaches SI pins alone, through at most one falling-edge retiming flop at the top, every scan flop's SE
# follows scan_en without inversion, and a scan flop with SE low stores D.
#
# SCAN_ISOLATION_PLANT=1 moves a D pin onto the net behind scan_in[0]'s retiming flop (behind its first load if it
# has none), puts an inverter on one SE pin in u_tile1 and swaps D and SI in one scan master's next state, each of
# which must be reported.

source [file join [file dirname [info script]] check_report.tcl]

# timing groups on output pins in the ASAP7 cell Liberty
suppress_msg 1212

set plant [expr {[setting SCAN_ISOLATION_PLANT 0] ne "0"}]
set check_name [expr {$plant ? "scan_isolation_planted" : "scan_isolation"}]
set out_dir [setting CHECK_OUT build/checks]
file mkdir $out_dir
set report_file $out_dir/$check_name.rpt
file delete $report_file
set start [clock milliseconds]

# inputs
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set cell_libraries [setting FLAT_CELL_LIBS {}]
set sram_libraries [setting FLAT_SRAM_LIBS \
  [lmap macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {string cat $nldm/$macro.lib}]]
set pll_library [setting FLAT_PLL_LIB ip/npu_pll/npu_pll_ss.lib]
set netlists [list \
  [setting FLAT_TILE_NETLIST build/wge_tile/results/asap7/wge_tile/base/6_final.v] \
  [setting FLAT_DEQUANT_NETLIST build/wge_dequant/results/asap7/wge_dequant/base/6_final.v] \
  [setting FLAT_TOP_NETLIST build/wge_top/results/asap7/wge_top/base/6_final.v]]
set sdc [setting FLAT_SDC constraints/wge_top.func.sdc]

if {![llength $cell_libraries]} {
  give_up "no standard cell Liberty given (FLAT_CELL_LIBS)"
}
foreach path [concat $cell_libraries $sram_libraries [list $pll_library] $netlists [list $sdc]] {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
}

# design
foreach library [concat $cell_libraries $sram_libraries [list $pll_library]] {
  if {[catch {read_liberty $library} message]} {
    give_up "$library: $message"
  }
}
foreach netlist $netlists {
  say "netlist: $netlist"
  if {[catch {read_verilog $netlist} message]} {
    give_up "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes wge_top} linked]} {
  give_up "wge_top does not link: $linked"
}
if {!$linked} {
  give_up "wge_top does not link, a cell has neither a Liberty view nor a module (see the warnings above)"
}

# partitions
set partitions {}
foreach {module copies} {wge_tile 4 wge_dequant 1} {
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] != $copies} {
    give_up "wge_top holds [llength $instances] copies of $module, not $copies"
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    if {![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
      give_up "$name is not linked to the netlist of $module"
    }
    lappend partitions $name
  }
}
say "partitions linked to their netlists: [join $partitions {, }]"

proc owner_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return wge_top
}

# the premise of the exception
set channel [open $sdc]
set held 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
    set held 1
  }
}
close $channel
if {!$held} {
  give_up "$sdc does not hold scan_en at 0 by case analysis"
}
say "$sdc holds scan_en at 0 by case analysis"

# scan flops
# A scan flop is any cell whose Liberty view has both an SI and an SE pin.
set scan_masters {}
foreach cell [get_lib_cells */*] {
  if {[$cell find_liberty_port SI] ne "NULL" && [$cell find_liberty_port SE] ne "NULL"} {
    dict set scan_masters [get_name $cell] $cell
  }
}
set scan_flops {}
set masters_in_use {}
foreach master [lsort [dict keys $scan_masters]] {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $instances]} {
    lappend scan_flops {*}$instances
    dict set masters_in_use $master [llength $instances]
  }
}
if {![llength $scan_flops]} {
  give_up "no scan flops in the linked design"
}

proc is_scan_master {cell} {
  expr {$cell ne "NULL" && [dict exists $::scan_masters [get_name $cell]]}
}

proc output_pins {instance} {
  set outputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  $pins finish
  return $outputs
}

proc input_pins {instance} {
  set inputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  $pins finish
  return $inputs
}

proc connected_pins {pin} {
  set pins {}
  set name [get_full_name $pin]
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[get_full_name $other] ne $name && ![$other is_pwr_gnd]} {
      lappend pins $other
    }
  }
  $connected finish
  return $pins
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

set liberty_texts {}
proc liberty_text {file} {
  if {![dict exists $::liberty_texts $file]} {
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    dict set ::liberty_texts $file [read $channel]
    close $channel
  }
  return [dict get $::liberty_texts $file]
}

proc cell_body {cell} {
  set name [get_name $cell]
  set text [liberty_text [get_property [$cell liberty_library] filename]]
  set begin [string first "cell ($name)" $text]
  if {$begin < 0} {
    error "no cell ($name) in its Liberty"
  }
  set end [string first "cell (" $text [expr {$begin + 1}]]
  string range $text $begin [expr {$end < 0 ? "end" : $end - 1}]
}

# A retiming flop is a plain flop on the falling edge: one ff group clocked on !CLK that stores D or its
# inverse, no clear or preset, and no scan pins. Its output then carries the scan input alone.
set retiming_cells {}
proc is_retiming_cell {cell} {
  if {$cell eq "NULL"} {
    return 0
  }
  set name [get_name $cell]
  if {![dict exists $::retiming_cells $name]} {
    set verdict 0
    if {[$cell find_liberty_port SI] eq "NULL" && [$cell find_liberty_port SE] eq "NULL" &&
        ![catch {cell_body $cell} body] && [regexp -all {\mff\s*\(} $body] == 1 &&
        [regexp {\mff\s*\([^)]*\)\s*\{([^{}]*)\}} $body -> ff_body] &&
        ![regexp {\m(clear|preset)\s*:} $ff_body] &&
        [regexp {\mclocked_on\s*:\s*"\s*!\s*CLK\s*"} $ff_body] &&
        [regexp {\mnext_state\s*:\s*"\s*!?\s*D\s*"} $ff_body]} {
      set verdict 1
    }
    dict set ::retiming_cells $name $verdict
  }
  dict get $::retiming_cells $name
}

# planted faults
if {$plant} {
  set first {}
  foreach pin [connected_pins [sta::get_port_pin [get_ports {scan_in[0]}]]] {
    if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
      set first $pin
      break
    }
  }
  if {$first eq ""} {
    give_up "planting: scan_in\[0\] has no load"
  }
  set net [$first net]
  set behind [get_full_name $first]
  set load [$first instance]
  if {[$load liberty_cell] ne "NULL" && [[$load liberty_cell] is_buffer]} {
    set net [[lindex [output_pins $load] 0] net]
    foreach pin [connected_pins [lindex [output_pins $load] 0]] {
      if {[$pin is_leaf] && [$pin port_name] eq "D" && [is_retiming_cell [[$pin instance] liberty_cell]]} {
        set net [[lindex [output_pins [$pin instance]] 0] net]
        set behind [get_full_name [$pin instance]]
      }
    }
  }
  set victim [lindex [get_cells -quiet -filter "ref_name =~ SDFH*" *] 0]
  set d_pin [$victim find_pin D]
  disconnect_pin [$d_pin net] $d_pin
  connect_pin $net $d_pin
  say "planted: [get_full_name $d_pin] moved onto [get_full_name $net], behind $behind"

  set victim [lindex [get_cells -quiet -filter "ref_name =~ SDFH*" u_tile1/*] 0]
  set enable_pin [$victim find_pin SE]
  set enable_net [$enable_pin net]
  make_instance u_tile1/scan_isolation_inverter [lindex [get_lib_cells */INVx2_ASAP7_75t_R] 0]
  make_net u_tile1/scan_isolation_enable
  disconnect_pin $enable_net $enable_pin
  connect_pin $enable_net [get_pins u_tile1/scan_isolation_inverter/A]
  connect_pin [get_nets u_tile1/scan_isolation_enable] [get_pins u_tile1/scan_isolation_inverter/Y]
  connect_pin [get_nets u_tile1/scan_isolation_enable] $enable_pin
  say "planted: INVx2_ASAP7_75t_R between [get_full_name $enable_net] and [get_full_name $enable_pin]"

  set swapped_master [lindex [dict keys $masters_in_use] 0]
  say "planted: D and SI swapped in the next state of $swapped_master"
}

# scan inputs forward
# Every load reached through buffers, inverters, partition ports and one retiming flop at the top must be an SI
# pin of a scan flop.
set scan_ports [lsort -dictionary [lmap port [get_ports -quiet {scan_in[*]}] {get_full_name $port}]]
if {![llength $scan_ports]} {
  give_up "wge_top has no scan_in port"
}
set si_count 0
set retiming_count 0
say ""
say "scan inputs"
foreach port_name $scan_ports {
  set pending [list [list [sta::get_port_pin [get_ports $port_name]] 0]]
  set seen {}
  set reached {}
  set buffers 0
  set inverters 0
  set retimed {}
  set crossings {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry driver stages
    foreach pin [connected_pins $driver] {
      set pin_name [get_full_name $pin]
      if {[$pin is_hierarchical]} {
        lappend crossings $pin_name
        continue
      }
      if {[$pin is_top_level_port]} {
        fault "$port_name reaches port $pin_name"
        continue
      }
      set direction [get_property $pin direction]
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$direction ne "input"} {
        fault "$port_name shares its net with $pin_name ($direction)"
        continue
      }
      if {$cell eq "NULL"} {
        fault "$port_name reaches $pin_name of [get_property $instance ref_name], which has no Liberty view"
        continue
      }
      if {[is_scan_master $cell] && [$pin port_name] eq "SI"} {
        lappend reached "$pin_name ([get_name $cell])"
        continue
      }
      if {[$pin port_name] eq "D" && [is_retiming_cell $cell]} {
        set instance_name [get_full_name $instance]
        set outputs [output_pins $instance]
        if {$stages > 0} {
          fault "$port_name passes a second retiming flop at $instance_name"
        } elseif {[owner_of $instance_name] ne "wge_top"} {
          fault "$port_name reaches a retiming flop inside [owner_of $instance_name] ($instance_name)"
        } elseif {[llength $outputs] != 1} {
          fault "$port_name reaches $instance_name ([get_name $cell]) with [llength $outputs] outputs"
        } else {
          lappend retimed "$instance_name ([get_name $cell])"
          lappend pending [list [lindex $outputs 0] 1]
        }
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set instance_name [get_full_name $instance]
        if {[dict exists $seen $instance_name]} {
          fault "$port_name loops through $instance_name"
          continue
        }
        dict set seen $instance_name 1
        set outputs [output_pins $instance]
        if {[llength $outputs] != 1} {
          fault "$port_name reaches $instance_name ([get_name $cell]) with [llength $outputs] outputs"
          continue
        }
        lappend pending [list [lindex $outputs 0] $stages]
        if {[$cell is_inverter]} {
          incr inverters
        } else {
          incr buffers
        }
        continue
      }
      fault "$port_name reaches $pin_name ([get_name $cell])"
    }
  }
  if {![llength $reached]} {
    fault "$port_name reaches no SI pin"
  } elseif {[llength $reached] > 1} {
    say "  note: $port_name reaches [llength $reached] SI pins"
  }
  incr si_count [llength $reached]
  incr retiming_count [llength $retimed]
  set through [expr {[llength $crossings] ? ", partition ports [join $crossings {, }]" : ""}]
  set retiming_text [expr {[llength $retimed] ? ", retiming flop [join $retimed {, }]" : ""}]
  say "  $port_name: $buffers buffers, $inverters inverters$retiming_text$through, to [join $reached {, }]"
}

# enable backward
# Each SE pin is traced to its single driver through non-inverting buffers. Nets already traced keep their
# result, so each net is walked once.
set enable_results {}
proc enable_source {pin depth} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return [list fail "[get_full_name $pin] is unconnected"]
  }
  set key [get_full_name $net]
  if {[dict exists $::enable_results $key]} {
    return [dict get $::enable_results $key]
  }
  if {$depth > 64} {
    return [list fail "more than 64 buffers behind $key"]
  }
  dict set ::enable_results $key [list fail "loop through $key"]

  set drivers {}
  foreach other [connected_pins $pin] {
    if {[$other is_hierarchical]} {
      continue
    }
    set direction [get_property $other direction]
    if {[$other is_top_level_port] ? $direction eq "input" : $direction ne "input"} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1} {
    set result [list fail "$key has [llength $drivers] drivers"]
  } else {
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    if {[$driver is_top_level_port]} {
      if {$driver_name eq "scan_en"} {
        set result [list ok 0]
      } else {
        set result [list fail "driven by port $driver_name"]
      }
    } else {
      set instance [$driver instance]
      set cell [$instance liberty_cell]
      set inputs [expr {$cell eq "NULL" ? {} : [input_pins $instance]}]
      if {$cell eq "NULL"} {
        set result [list fail "driven by $driver_name of [get_property $instance ref_name], which has no Liberty view"]
      } elseif {[$cell is_buffer] && ![$cell is_inverter] && [llength $inputs] == 1} {
        set result [enable_source [lindex $inputs 0] [expr {$depth + 1}]]
        if {[lindex $result 0] eq "ok"} {
          set result [list ok [expr {[lindex $result 1] + 1}]]
        }
      } else {
        set result [list fail "driven by $driver_name ([get_name $cell])"]
      }
    }
  }
  dict set ::enable_results $key $result
  return $result
}

set enable_count 0
set deepest 0
set deepest_flop {}
set per_owner {}
foreach flop $scan_flops {
  set flop_name [get_full_name $flop]
  set enable_pin [$flop find_pin SE]
  if {$enable_pin eq "NULL"} {
    fault "$flop_name has no SE pin"
    continue
  }
  lassign [enable_source $enable_pin 0] verdict detail
  incr enable_count
  dict incr per_owner [owner_of $flop_name]
  if {$verdict eq "ok"} {
    if {$detail > $deepest} {
      set deepest $detail
      set deepest_flop $flop_name
    }
  } else {
    fault "$flop_name/SE is $detail"
  }
}
say ""
say "scan enable"
say "  $enable_count SE pins traced, at most $deepest buffers from scan_en (at $deepest_flop/SE)"
foreach owner [concat wge_top $partitions] {
  say "  $owner: [expr {[dict exists $per_owner $owner] ? [dict get $per_owner $owner] : 0}] scan flops"
}

# scan masters
# The next state is evaluated for every value of D, SE and SI. With SE low it must follow D alone, and with SE
# high SI alone in the same sense, so that SE low is the functional side of the mux.
proc logic {expression values} {
  set tcl_expression ""
  set previous ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $expression] {
    if {[regexp {^([A-Za-z_0-9]+|\))$} $previous] && [regexp {^([A-Za-z_0-9]+|\(|!)$} $token]} {
      append tcl_expression " && "
    }
    switch -regexp -- $token {
      {^[01]$} { append tcl_expression $token }
      {^[A-Za-z_]} {
        if {![dict exists $values $token]} {
          error "unknown name $token in \"$expression\""
        }
        append tcl_expression [dict get $values $token]
      }
      {^[*&]$} { append tcl_expression " && " }
      {^[+|]$} { append tcl_expression " || " }
      {^[!^()]$} { append tcl_expression $token }
      default { error "cannot read \"$token\" in \"$expression\"" }
    }
    set previous $token
  }
  expr $tcl_expression
}

proc master_function {master} {
  set cell [dict get $::scan_masters $master]
  set file [get_property [$cell liberty_library] filename]
  set body [cell_body $cell]
  if {[regexp {\m(statetable|latch)\s*\(} $body -> group]} {
    error "$master has a $group group in $file"
  }
  if {[regexp -all {\mff\s*\(} $body] != 1 ||
      ![regexp {\mff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}} $body -> state inverse ff_body]} {
    error "$master has no single ff group in $file"
  }
  if {[regexp {\m(clear|preset)\s*:} $ff_body]} {
    error "$master has a clear or preset"
  }
  if {![regexp {\mnext_state\s*:\s*"([^"]*)"} $ff_body -> next_state]} {
    error "$master has no next_state"
  }
  if {$::plant && $master eq $::swapped_master} {
    set next_state [string map {D SI SI D} $next_state]
  }

  set outputs {}
  set pin_starts [regexp -all -inline -indices {\mpin\s*\(\s*"?\w+"?\s*\)} $body]
  foreach range $pin_starts next [lrange $pin_starts 1 end] {
    set pin_text [string range $body [lindex $range 0] [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]]
    regexp {\mpin\s*\(\s*"?(\w+)"?} $pin_text -> pin_name
    if {[regexp {\mdirection\s*:\s*"?output} $pin_text]} {
      if {![regexp {\mfunction\s*:\s*"([^"]*)"} $pin_text -> function]} {
        error "$master output $pin_name has no function"
      }
      dict set outputs $pin_name $function
    }
  }
  if {![dict size $outputs]} {
    error "$master has no output with a function"
  }
  return [list $file $state $inverse $next_state $outputs]
}

say ""
say "scan masters"
foreach master [dict keys $masters_in_use] {
  if {[catch {master_function $master} parsed]} {
    fault "cannot read the function of $master: $parsed"
    continue
  }
  lassign $parsed file state inverse next_state outputs
  if {[catch {
    set functional {}
    set shift {}
    foreach d {0 1} {
      foreach si {0 1} {
        dict set functional $d$si [logic $next_state [dict create D $d SE 0 SI $si]]
        dict set shift $d$si [logic $next_state [dict create D $d SE 1 SI $si]]
      }
    }
  } message]} {
    fault "cannot evaluate the next state of $master: $message"
    continue
  }
  # state as a function of D with SE low, and of SI with SE high
  set follows_d [expr {[dict get $functional 00] == [dict get $functional 01] &&
    [dict get $functional 10] == [dict get $functional 11] && [dict get $functional 00] != [dict get $functional 10]}]
  set follows_si [expr {[dict get $shift 00] == [dict get $shift 10] &&
    [dict get $shift 01] == [dict get $shift 11] && [dict get $shift 00] != [dict get $shift 01]}]
  set sense [expr {[dict get $functional 10] ? "D" : "!D"}]
  if {!$follows_d} {
    fault "$master: the next state with SE = 0 is not D alone ($next_state)"
    continue
  }
  if {!$follows_si || [dict get $shift 01] != [dict get $functional 10]} {
    fault "$master: with SE = 1 the next state is not SI in the sense of D ($next_state)"
    continue
  }
  set output_text {}
  foreach {pin function} $outputs {
    if {[catch {
      set low [logic $function [dict create $state [dict get $functional 00] $inverse [expr {![dict get $functional 00]}]]]
      set high [logic $function [dict create $state [dict get $functional 10] $inverse [expr {![dict get $functional 10]}]]]
    } message]} {
      fault "cannot evaluate output $pin of $master: $message"
      continue
    }
    if {$low == $high} {
      fault "$master: output $pin does not follow D with SE = 0"
    }
    lappend output_text "$pin = [expr {$high ? "D" : "!D"}]"
  }
  say "  $master ([dict get $masters_in_use $master] in use, [file tail $file]): next_state \"$next_state\" on $state"
  say "    with SE = 0: $state = $sense, [join $output_text {, }] after the clock"
}

# result
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
say ""
say [format "%d scan inputs followed, %d retiming flops passed, %d SI pins reached, %d scan flops, %d SE pins traced, %d masters checked (%.0f s)" \
  [llength $scan_ports] $retiming_count $si_count [llength $scan_flops] $enable_count [dict size $masters_in_use] $seconds]
if {[llength $faults]} {
  say ""
  say [expr {[llength $faults] > 20 ? "faults (first 20 of [llength $faults])" : "faults"}]
  foreach text [lrange $faults 0 19] {
    say "fault: $text"
  }
  say "FAIL $check_name: [llength $faults] faults, the first: [lindex $faults 0]"
  finish 1
}
say "PASS $check_name"
finish 0
