# A partition read from its RTL is a black box at the top, but the
# SystemVerilog reader leaves its generate loop variables on the instances as
# parameters (bank = 1 on every tile), which OpenSTA's netlist reader rejects.
# They are removed before the netlist is written.
set dump [tee -q -s result.string dump t:wge_tile t:wge_dequant]
foreach name [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]] {
  setparam -unset $name t:wge_tile t:wge_dequant
}
