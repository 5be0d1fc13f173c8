source [file join [file dirname [info script]] check_report.tcl]

set level [setting CHECK_LEVEL wge_top]
set database [setting CHECK_DB build/$level/results/asap7/$level/base/6_final.odb]
set sources_file [setting VDDA_SOURCES [file dirname $database]/power_sources.toml]
set liberty [setting PLL_LIBERTY ip/npu_pll/npu_pll_ss.lib]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set limit [setting VDDA_LIMIT 2.0]
set out_dir [setting CHECK_OUT build/checks]
file mkdir $out_dir
set report_file $out_dir/vdda_drop.rpt
file delete $report_file

set check_name vdda_drop

foreach file [list $database $sources_file $liberty $platform/setRC.tcl $platform/rcx_patterns.rules] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# design and the pll's view
# The PLL's slow Liberty sets the command units and gives the PLL its VDDA
# load as leakage power, so no other power is attached to it.
read_db $database
read_liberty $liberty
set block [ord::get_db_block]
say "design [$block getName] from $database"

set plls [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "npu_pll" ? $inst : [continue]}}]
if {[llength $plls] != 1} {
  give_up "[llength $plls] instances of npu_pll, expected one"
}
set pll [lindex $plls 0]
set pll_name [$pll getName]
set vdda [[$pll findITerm VDDA] getNet]
if {$vdda eq "NULL"} {
  give_up "$pll_name/VDDA is not connected"
}
set net_name [$vdda getName]
set other_loads [lmap iterm [$vdda getITerms] {expr {[$iterm getInst] eq $pll ? [continue] : [$iterm getName]}}]
if {[llength $other_loads]} {
  say "note: $net_name also reaches [llength $other_loads] other pins: [lrange $other_loads 0 4]"
}

set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp -line {voltage_map\s*\(\s*VDDA\s*,\s*([0-9.eE+-]+)\s*\)} $text -> voltage]} {
  give_up "$liberty has no voltage_map for VDDA"
}
say [format "supply: %.3f V, from the voltage map of %s" $voltage $liberty]

# sources
# Each VDDA bump feeds the M9 strap under it over its pad footprint, given by
# the feed points that the power grid script wrote.
set channel [open $sources_file]
set text [read $channel]
close $channel
if {![regexp -line "^sources\\.$net_name\\s*=\\s*(.*)\$" $text -> points]} {
  give_up "$sources_file has no feed points for $net_name"
}
set bumps [dict create]
foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $points] {
  dict lappend bumps $x $y
}
if {![dict size $bumps]} {
  give_up "no feed points could be read for $net_name from $sources_file"
}
set vsrc_file $out_dir/vdda_sources.loc
set channel [open $vsrc_file w]
dict for {x ys} $bumps {
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  if {$y2 <= $y1} {
    give_up "the bump at x = $x has a single feed point, so its pad is unknown"
  }
  puts $channel [format "%.3f, %.3f, %.3f, %.4f" $x [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}] $voltage]
  say [format "bump at (%.3f, %.3f), pad %.3f um on M9" $x [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}]]
}
close $channel

# layer resistance
# The platform's RC settings leave M8 and M9 at zero, which PSM refuses
# (PSM-0021), so they take the extraction rules' per-um resistance at minimum
# width, which for M7 matches the platform's own figure.
source $platform/setRC.tcl
set channel [open $platform/rcx_patterns.rules]
set rules [split [read $channel] \n]
close $channel
foreach level_number {8 9} {
  set start [lsearch -exact $rules "Metal $level_number RESOVER 0"]
  if {$start < 0} {
    give_up "the extraction rules have no resistance for M$level_number"
  }
  set resistance [lindex [lindex $rules [expr {$start + 2}]] 3]
  set_layer_rc -layer M$level_number -resistance $resistance -capacitance 1e-10
  say "M$level_number resistance $resistance per um at minimum width, from the extraction rules"
}

# analysis
set voltage_file $out_dir/vdda_voltages.csv
file delete $voltage_file
set_pdnsim_net_voltage -net $net_name -voltage $voltage
set_debug_level PSM resistance 1
utl::teeStringBegin
set error [catch {
  check_power_grid -net $net_name -dont_require_terminals -error_file $out_dir/vdda_grid.rpt
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file -error_file $out_dir/vdda_errors.rpt
} message]
set log [utl::teeStringEnd]
if {$error} {
  foreach line [lrange [lsearch -all -inline -regexp [split $log \n] {(WARNING|ERROR) PSM}] 0 9] {
    say "  $line"
  }
  give_up "PSM stopped: $message"
}
if {![regexp -line {Total power\s*:\s*([0-9.eE+-]+)} $log -> power] || $power <= 0} {
  give_up "PSM found no load on $net_name, so the drop would read zero"
}
say [format "load: %.3f mW, the power of %s from %s, so %.3f mA at %.3f V" \
  [expr {1e3 * $power}] $pll_name [file tail $liberty] [expr {1e3 * $power / $voltage}] $voltage]
set used {}
foreach layer {M7 V7 M8 V8 M9} {
  if {[regexp -line "^\\s*$layer: (\\S+) Ohm per (\\w+)" $log -> value unit]} {
    lappend used [format "%s %.3g ohm/%s" $layer $value [string map {square sq} $unit]]
  }
}
say "resistance used by PSM: [join $used {, }]"
if {[regexp -line {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $log -> worst_net]} {
  say [format "worst drop anywhere on %s: %.3f mV" $net_name [expr {1e3 * $worst_net}]]
}

# drop at the pll pins
if {![file exists $voltage_file]} {
  give_up "PSM wrote no voltage file"
}
set channel [open $voltage_file]
set pin_voltages {}
foreach line [lrange [split [read $channel] \n] 1 end] {
  lassign [split $line ,] instance terminal layer x y node_voltage
  if {$instance eq $pll_name && $terminal eq "VDDA"} {
    lappend pin_voltages $node_voltage
  }
}
close $channel
if {![llength $pin_voltages]} {
  give_up "no voltage for $pll_name/VDDA in $voltage_file"
}
set lowest [tcl::mathfunc::min {*}$pin_voltages]
set drop [expr {$voltage - $lowest}]
set share [expr {100.0 * $drop / $voltage}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
say [format "%s vdda_drop: %.3f mV at %s/VDDA (%.4f V), %.2f%% of %.3f V, limit %s%%" \
  $verdict [expr {1e3 * $drop}] $pll_name $lowest $share $voltage $limit]
finish [expr {$verdict eq "PASS" ? 0 : 1}]
