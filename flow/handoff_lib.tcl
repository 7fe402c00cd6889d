source [file join [file dirname [info script]] lib.tcl]
if {$block eq "rsq_top"} {
  source $flow_dir/rsq_top/top_lib.tcl
}

# the final layout, or its netlist, with the parasitics of the final layout
proc load_final {netlist corners} {
  if {$::block eq "rsq_top"} {
    read_top_views $corners
  } else {
    read_views $corners
  }
  if {$netlist eq "database"} {
    read_db $::build/final.odb
  } else {
    read_verilog $::build/final.v
    link_design $::block
  }
  read_spef $::build/final.spef
}

# signal ports by bus, clock ports apart
proc port_groups {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction in {power ground}} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} bus
    if {![dict exists $groups $bus]} {
      dict set groups $bus [dict create direction $direction ports {}]
    }
    dict set groups $bus ports [concat [dict get $groups $bus ports] [list $port]]
  }
  return $groups
}

proc worst_slack {corner delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

# worst over both corners
proc port_slack {port delay} {
  set slack [get_property $port slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  format %.3f $slack
}

# worst setup (max) and hold (min) slack over all paths, from each input bus and to each output bus at each
# corner, and with both corners loaded at each port over both
proc port_slacks {corners} {
  set groups [port_groups]
  set rows {}
  foreach corner $corners {
    foreach delay {max min} {
      lappend rows [list all - $corner $delay [worst_slack $corner $delay]]
      dict for {bus group} $groups {
        set direction [dict get $group direction]
        set side [expr {$direction eq "output" ? "-to" : "-from"}]
        lappend rows [list $bus $direction $corner $delay [worst_slack $corner $delay $side [dict get $group ports]]]
      }
    }
  }
  if {[llength $corners] == 1} {
    return $rows
  }
  dict for {bus group} $groups {
    foreach port [dict get $group ports] {
      foreach delay {max min} {
        lappend rows [list [get_full_name $port] [dict get $group direction] both $delay [port_slack $port $delay]]
      }
    }
  }
  return $rows
}

proc write_slacks {rows file} {
  set handle [open $file w]
  puts $handle [format "%-18s %-9s %-6s %-5s %12s" group direction corner delay "slack ps"]
  foreach row $rows {
    puts $handle [format "%-18s %-9s %-6s %-5s %12s" {*}$row]
  }
  close $handle
}
