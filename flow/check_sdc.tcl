source [file join [file dirname [info script]] handoff_lib.tcl]

set sdc $::env(CHECK_SDC)
set reference_report $::env(CHECK_REFERENCE)
set report $::env(CHECK_REPORT)
set corners $::env(CHECK_CORNERS)
set tolerance 0.1

# the written file must stand alone
foreach name {SIGNOFF_MODE SDC_NO_DRIVER} {
  if {[info exists ::env($name)]} {
    error "$name is set, and the check must run without it"
  }
}
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {{(?n)^\s*source\s} {env\(} /opt/signoff at_mean_arrival mean_clock_arrival} {
  if {[regexp $pattern $text found]} {
    error "$sdc holds '$found'"
  }
}

load_final netlist $corners
read_sdc $sdc
read_spef $build/final.spef
if {[info commands at_mean_arrival] ne ""} {
  error "reading $sdc loaded the sign-off helpers"
}

# slacks against those of the original constraints
set expected [dict create]
set handle [open $reference_report]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line bus direction corner delay slack
  if {$corner in $corners || [llength $corners] > 1} {
    dict set expected [list $bus $direction $corner $delay] $slack
  }
}
close $handle

set rows [port_slacks $corners]
set format "%-18s %-9s %-6s %-5s %12s %12s %10s"
set lines [list [format $format group direction corner delay reference written difference]]
set failures {}
set compared 0
foreach row $rows {
  incr compared
  set key [lrange $row 0 3]
  set slack [lindex $row 4]
  set want missing
  if {[dict exists $expected $key]} {
    set want [dict get $expected $key]
    dict unset expected $key
  }
  if {![string is double -strict $want] || ![string is double -strict $slack]} {
    set difference [expr {$want eq $slack ? "-" : "FAIL"}]
  } else {
    set difference [format %.3f [expr {$slack - $want}]]
    if {abs($difference) > $tolerance} {
      append difference " FAIL"
    }
  }
  set line [format $format {*}$key $want $slack $difference]
  lappend lines $line
  if {[string match *FAIL $difference]} {
    lappend failures $line
  }
}
dict for {key want} $expected {
  incr compared
  set line [format $format {*}$key $want missing FAIL]
  lappend lines $line
  lappend failures $line
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  error "$sdc: [llength $failures] of $compared slacks differ from the original constraints' by more than $tolerance ps"
}
puts "$sdc: $compared slacks within $tolerance ps of the original constraints' ($corners)"
