# Standard cells of the loaded block by threshold voltage, written beside the
# flow's reports. Physical-only cells (taps, fill, decaps) are left out.
# Synthesis runs it as a hook, and make cells-LEVEL STAGE=3_place reads
# any other stage's database.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create L 0 R 0 SL 0 other 0]
set flops 0
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    set vt other
  }
  dict incr counts $vt
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set lines {}
lappend lines [format "%-24s %s" design [$block getName]]
lappend lines [format "%-24s %d" cells $cells]
lappend lines [format "%-24s %d" sequential $flops]
lappend lines [format "%-24s %d" macros $macros]
lappend lines [format "%-24s %.1f" cell_area_um2 $area]
foreach {vt label} {L lvt R rvt SL slvt other other} {
  set count [dict get $counts $vt]
  lappend lines [format "%-24s %d (%.1f%%)" $label $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
  set out [open $::env(REPORTS_DIR)/${stage}_cells.txt w]
  puts $out $text
  close $out
}
