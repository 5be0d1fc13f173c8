# usage: tclsh scripts/scan_chains.tcl TOP.v TILE.v DEQUANT.v LENGTHS ORDER
# Traces the 16 chains of the stitched netlists from each scan_in retiming
# flop to its scan_out retiming flop. LENGTHS gets one line a chain (port
# bit, scan flops, inverters on the way), ORDER one line a scan flop (port
# bit, position from scan_in, instance, 1 if its D input depends on SRAM
# read data). Exit 1 on a fault.

lassign $argv top_file tile_file dequant_file out_file order_file

set faults 0
proc fault {message} {
  puts "FAIL: $message"
  incr ::faults
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# instances, pins and nets of one module
proc read_netlist {module file} {
  global master pin_net loads alias flops driver inputs
  set channel [open $file]
  set text [read $channel]
  close $channel
  set flops($module) {}
  foreach statement [split $text ";"] {
    set statement [string map {"\n" " "} $statement]
    if {[regexp {^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$} $statement -> left right]} {
      set left [net_name $left]
      set right [net_name $right]
      lappend alias($module,$left) $right
      lappend alias($module,$right) $left
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
      continue
    }
    if {$cell in {module input output inout wire}} {
      continue
    }
    set name [net_name $name]
    set master($module,$name) $cell
    set inputs($module,$name) {}
    if {[string match SDF* $cell]} {
      lappend flops($module) $name
    }
    foreach {-> pin expression} [regexp -all -inline {\.(\\\S+ |[A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)} $pins] {
      set pin [net_name $pin]
      if {[string index $expression 0] eq "\{"} {
        set bits [split [string trim $expression "\{\} "] ","]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          set net [net_name $bit]
          set pin_net($module,$name,$pin\[$index\]) $net
          lappend loads($module,$net) [list $name $pin\[$index\]]
          if {[string match fake* $cell] && [string match *_out $pin]} {
            set driver($module,$net) $name
          }
        }
      } elseif {$expression ne ""} {
        set net [net_name $expression]
        set pin_net($module,$name,$pin) $net
        lappend loads($module,$net) [list $name $pin]
        if {$pin in {Y QN GCLK H L CLK_OUT LOCK}} {
          set driver($module,$net) $name
        } else {
          lappend inputs($module,$name) $pin
        }
      }
    }
  }
}

# The chain points that a net reaches through buffers and inverters: a scan
# flop's SI pin, an output retiming flop's D pin, a partition's scan_in pin
# or an output port. Each comes with the number of inverters on the way.
proc chain_points {module net end_net} {
  global master pin_net loads alias
  set points {}
  set queue [list [list $net 0]]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    if {$net eq $end_net} {
      lappend points [list port $net $inverters]
    }
    if {[info exists alias($module,$net)]} {
      foreach other $alias($module,$net) {
        lappend queue [list $other $inverters]
      }
    }
    if {![info exists loads($module,$net)]} {
      continue
    }
    foreach load $loads($module,$net) {
      lassign $load name pin
      set cell $master($module,$name)
      if {[string match SDF* $cell] && $pin eq "SI"} {
        lappend points [list flop $name $inverters]
      } elseif {[string match DFFLQN* $cell] && [string match *u_out_flop $name] && $pin eq "D"} {
        lappend points [list retiming $name $inverters]
      } elseif {$cell in {wge_tile wge_dequant} && [string match {scan_in\[*\]} $pin]} {
        lappend points [list partition "$name $pin" $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} $cell] && $pin eq "A"} {
        set output $pin_net($module,$name,Y)
        lappend queue [list $output [expr {$inverters + [string match INV* $cell]}]]
      }
    }
  }
  return $points
}

# Whether a net depends on SRAM read data through logic alone. Such data
# are unknown at a capture, since the load does not set the SRAM contents.
proc memory_net {module net} {
  global driver master pin_net alias memory_of
  if {[info exists memory_of($module,$net)]} {
    return $memory_of($module,$net)
  }
  set memory_of($module,$net) 0
  set nets [list $net]
  if {[info exists alias($module,$net)]} {
    lappend nets {*}$alias($module,$net)
  }
  set result 0
  foreach other $nets {
    if {![info exists driver($module,$other)]} {
      continue
    }
    set name $driver($module,$other)
    set cell $master($module,$name)
    if {[string match fake* $cell]} {
      set result 1
    } elseif {![regexp {^(SDF|DFF|ICG|TIE|npu_pll)} $cell]} {
      foreach pin $::inputs($module,$name) {
        if {[memory_net $module $pin_net($module,$name,$pin)]} {
          set result 1
          break
        }
      }
    }
  }
  set memory_of($module,$net) $result
  return $result
}

# one chain of a module, from a net to the end net
proc trace {module chain start_net end_net} {
  global pin_net on_chain
  set net $start_net
  set length 0
  set inverters 0
  set via {}
  set names {}
  set memory {}
  while 1 {
    set points [chain_points $module $net $end_net]
    if {[llength $points] != 1} {
      fault "$module chain $chain: net $net reaches [llength $points] chain points ([join $points {, }])"
      return [list $length $inverters $via $names $memory]
    }
    lassign [lindex $points 0] kind name count
    incr inverters $count
    switch $kind {
      port - retiming {
        return [list $length $inverters $via $names $memory $name]
      }
      flop {
        if {[info exists on_chain($module,$name)]} {
          fault "$module chain $chain: $name is already on chain $on_chain($module,$name)"
          return [list $length $inverters $via $names $memory]
        }
        set on_chain($module,$name) $chain
        lappend names $name
        lappend memory [memory_net $module $pin_net($module,$name,D)]
        incr length
        set net $pin_net($module,$name,QN)
      }
      partition {
        lassign $name instance pin
        set partition $::master($module,$instance)
        regexp {\[([0-9]+)\]} $pin -> index
        lassign [partition_chain $partition $index] inner_length inner_inverters - inner_names inner_memory
        incr length $inner_length
        incr inverters $inner_inverters
        foreach inner $inner_names {
          lappend names $instance/$inner
        }
        lappend memory {*}$inner_memory
        lappend via "$instance:$index"
        set net $pin_net($module,$instance,scan_out\[$index\])
      }
    }
  }
}

proc partition_chain {partition index} {
  global partition_result
  if {![info exists partition_result($partition,$index)]} {
    set partition_result($partition,$index) [trace $partition $index "scan_in\[$index\]" "scan_out\[$index\]"]
  }
  return $partition_result($partition,$index)
}

foreach {module file} [list wge_top $top_file wge_tile $tile_file wge_dequant $dequant_file] {
  read_netlist $module $file
}

# chain map of the specification
proc expected_via {bit} {
  if {$bit < 8} {
    return "u_tile[expr {$bit / 2}]:[expr {$bit % 2}]"
  } elseif {$bit < 11} {
    return "u_dequant:[expr {$bit - 8}]"
  }
  return ""
}

set out [open $out_file w]
set order [open $order_file w]
for {set bit 0} {$bit < 16} {incr bit} {
  set in_flop "u_scan_ports/gen_bit\[$bit\].u_in_flop"
  set out_flop "u_scan_ports/gen_bit\[$bit\].u_out_flop"
  if {![info exists pin_net(wge_top,$in_flop,QN)]} {
    fault "chain $bit: no $in_flop"
    continue
  }
  lassign [trace wge_top $bit $pin_net(wge_top,$in_flop,QN) ""] length inverters via names memory end
  if {![info exists end]} {
    continue
  }
  if {$end ne $out_flop} {
    fault "chain $bit: reaches $end, not $out_flop"
  }
  if {$via ne [expected_via $bit]} {
    fault "chain $bit: passes {$via}, not {[expected_via $bit]}"
  }
  set level [expr {[llength $via] ? [string map {: " chain "} [lindex $via 0]] : "top"}]
  puts $out "$bit $length $inverters"
  set position 0
  foreach name $names from_memory $memory {
    puts $order "$bit [incr position] $name $from_memory"
  }
  puts [format "chain %2d: %4d scan flops, %d inverters, %s" $bit $length $inverters $level]
  unset end
}
close $out
close $order

# full scan: every scan flop of a level on exactly one of its chains
foreach module {wge_top wge_tile wge_dequant} {
  set missing 0
  foreach flop $flops($module) {
    if {![info exists on_chain($module,$flop)]} {
      incr missing
      if {$missing <= 5} {
        puts "  $module: $flop is on no chain"
      }
    }
  }
  puts "$module: [llength $flops($module)] scan flops, $missing on no chain"
  if {$missing} {
    fault "$module: $missing scan flops on no chain"
  }
}

exit [expr {$faults != 0}]
