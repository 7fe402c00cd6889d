source [file join [file dirname [info script]] handoff_lib.tcl]

set mode $::env(SIGNOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
load_final database {slow fast}
read_constraints
# the SDC sets the output loads after the parasitics were read, and they are timed only once these are read again
read_spef $build/final.spef

write_slacks [port_slacks {slow fast}] [file rootname $sdc]_reference.rpt

write_sdc -no_timestamp $sdc.written
set handle [open $sdc.written]
set text [read $handle]
close $handle
file delete $sdc.written

# The timer names the driving cell's library, which holds one corner only, so a session with another corner's
# libraries could not read the file. The cell is named alone, as in the original constraints.
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]

# reference pin of the port budgets
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] != 1} {
  error "expected one reference pin in the port delays, found [llength $references]"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
foreach corner {slow fast} {
  set arrivals [clock_arrivals $corner [get_pins $reference]]
  if {[dict size $arrivals] != 1} {
    error "no clock arrival at $reference at the $corner corner"
  }
  set latency($corner) [lindex [dict values $arrivals] 0]
}

set generator "[file tail [info nameofexecutable]] [ord::openroad_version], write_sdc in [file tail [info script]]"
set handle [open $sdc w]
puts $handle "# generator: $generator, from constraints/$block.sdc on the final layout and its SPEF"
puts $handle "# mode: $mode"
puts $handle [format "# reference pin %s: clock latency %.1f ps at SS, %.1f ps at FF" \
  $reference $latency(slow) $latency(fast)]
puts -nonewline $handle $text
close $handle
