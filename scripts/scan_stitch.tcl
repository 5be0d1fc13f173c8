# Stitches every scan flop into the chains named in the level's setup, by
# location after global placement. The flops are shared out in vertical
# strips, one strip a chain, with equal counts. Each chain runs up the west
# half of its strip and down the east half in bands of 2.16 um, so that it
# starts and ends at the strip's south end, near a tile's scan ports.
set block [ord::get_db_block]

# the falling-edge retiming flop behind a scan input, after its port buffer
proc retiming_flop {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set loads [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getITerms]
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "D" && [string match DFFL* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set flops [lsort -real -index 1 $flops]
set chains [llength $::scan_chains]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 1]

  set order {}
  foreach half {west east} {
    set keyed {}
    foreach flop $strip {
      lassign $flop inst x y
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      set band [expr {int($y / 2.16)}]
      set along [expr {$band % 2 ? -$x : $x}]
      if {$half eq "east"} {
        set band [expr {-$band}]
      }
      lappend keyed [list $band $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  lassign [lindex $::scan_chains $chain] scan_in scan_out
  # At the top, the RTL wires each scan input's retiming flop straight to
  # its scan output's, and the chain goes in between. Elsewhere the chain
  # starts behind a port buffer. The flow buffers ports before the chains
  # exist, so a scan input that the RTL leaves unread has none yet: it gets
  # one here, at its pin. A scan input that already drives a single buffer
  # starts the chain at that buffer's output.
  set in_port [$block findBTerm $scan_in]
  set net [$in_port getNet]
  set loads [$net getITerms]
  set in_flop [retiming_flop $net]
  set out_pin {}
  if {$in_flop ne ""} {
    set net [[$in_flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match DFFL* [[[$iterm getInst] getMaster] getName]]} {
        set out_pin $iterm
      }
    }
    if {$out_pin eq ""} {
      utl::error FLW 34 "scan_stitch: the retiming flop of $scan_in drives no retiming flop"
    }
    $out_pin disconnect
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    set name [string map {[ _ ] {}} $scan_in]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    set in_net [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
      $iterm connect $in_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $in_net
    set pin [$in_port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $in_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {$out_pin ne ""} {
    $out_pin connect $net
    utl::report "scan_stitch: $scan_in to $scan_out through [llength $order] flops, between [$in_flop getName] and [[$out_pin getInst] getName]"
    continue
  }

  # the RTL ties scan_out low until the chain reaches it
  # The last flop's output also feeds logic, so the port gets a buffer of
  # its own, placed at that flop.
  set port [$block findBTerm $scan_out]
  set tie_net [$port getNet]
  set name [string map {[ _ ] {}} $scan_out]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  $port connect $port_net
  foreach iterm [$tie_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }

  utl::report "scan_stitch: $scan_in to $scan_out through [llength $order] flops"
}
