# clock gates held open by SE
# A copy of a cell library in which such a gate passes the clock, as the
# cell does. The falling CLK to GCLK arc has the condition
# (ENA) + (!ENA * SE), which is true whenever SE is 1, and a true condition
# makes the timer disable the unconditional arc between the same pins, the
# only one that rises, so the condition is removed. GCLK's state function
# is replaced by CLK & (ENA + SE), because the timer's constant propagation
# otherwise takes GCLK as 0 when ENA is constant 0 whatever SE is, which in
# shift mode stops the core clock at the lock gate. Delays and checks stay
# the library's. Libraries without a clock gate are returned as they are.
proc open_gate_library {path folder} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if {!$gates} {
    return $path
  }

  set lines {}
  set falling 0
  set conditions 0
  set functions 0
  foreach line [split $text \n] {
    set statement [string trim $line]
    if {$falling && $statement eq {when : "(ENA) + (!ENA * SE)";}} {
      incr conditions
      set falling 0
      continue
    }
    set falling [regexp {^timing_type\s*:\s*combinational_fall\s*;} $statement]
    if {$statement eq {state_function : "CLK & IQ";}} {
      regsub {state_function.*} $line {function : "CLK \& (ENA + SE)";} line
      incr functions
    }
    lappend lines $line
  }
  if {$conditions != $gates || $functions != $gates} {
    error "$path holds $gates clock gates, but $conditions open-gate arc conditions and $functions GCLK state\
      functions"
  }
  incr ::open_gate_cells $gates

  file mkdir $folder
  set copy [file join $folder [regsub {\.gz$} [file tail $path] {}]]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
