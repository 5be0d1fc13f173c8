# report and exit status of the project's checks run in openroad

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set lines {}
proc say {text} {
  puts $text
  lappend ::lines $text
}

proc finish {status} {
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
  exit $status
}

# a check that cannot run fails, with status 2
proc give_up {text} {
  say "FAIL $::check_name: $text"
  finish 2
}
