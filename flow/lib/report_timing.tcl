# Worst setup paths after placement, one per endpoint, with the logic depth
# (cells other than buffers and inverters), the repeaters and the largest
# fanout on each, so that a long RTL path can be told from a wire or a
# fanout problem.
set report $::env(REPORTS_DIR)/3_place_paths.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
set violations [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set file [open $report a]
puts $file "violating endpoints $violations\n"
puts $file [format "%8s %6s %6s %6s  %s" slack depth buffer fanout "startpoint -> endpoint"]

foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch $pins $start] end]
  set depth 0
  set buffers 0
  set fanout 0
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      if {$pin ne $start} {
        continue
      }
    } elseif {[get_property $pin direction] ne "output"} {
      continue
    } elseif {[$pin instance] ne [$start instance]} {
      if {[regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} {
        incr buffers
      } else {
        incr depth
      }
    }
    if {[$pin is_top_level_port]} {
      set net [get_nets [get_full_name $pin]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set fanout [expr {max($fanout, [llength $loads])}]
  }
  puts $file [format "%8.1f %6d %6d %6d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    $depth $buffers $fanout [get_full_name $start] [get_full_name [lindex $pins end]]]
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
