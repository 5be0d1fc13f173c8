# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# SE on the scan enable port and SI left open until the chains are stitched.
# The scan flop has only QN, like the flop it replaces, so the logic is
# unchanged and a chain inverts at every flop. odb's swapMaster refuses
# masters with different pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq $master} {
    continue
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

utl::report "scan_swap: $swapped flops replaced by scan flops"
