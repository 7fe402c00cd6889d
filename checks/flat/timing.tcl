set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partition $::env(FLAT_PARTITION)
set macro_cell $::env(FLAT_MACRO_CELL)
file delete $out.result $out.rpt $out.latency

# netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set instances [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $instances]} {
  error "no instance of $partition in $::env(FLAT_TOP)"
}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    error "$instance is a black box, not the $partition netlist"
  }
}

# cells without a timing view
# a cell without Liberty is linked as an empty box and cuts its paths silently, so only taps, fill and decaps may
# lack one
set leaf_count 0
set unknown {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr leaf_count
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr unknown $master
    }
  }
}
if {[dict size $unknown]} {
  error "cells without a timing view: $unknown"
}

# parasitics
# each file is read once and ahead of the SDC, as in sign-off, because OpenSTA loses the parasitics of the nets
# that cross a partition's boundary when the top's file is read again
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# the buffer macro has only a typical view, so it gets the 10% derates of the partition's own SDC, which the top's
# SDC lacks
set macro_lib_cells [get_lib_cells */$macro_cell]
set_timing_derate -early 0.90 -cell_delay $macro_lib_cells
set_timing_derate -late 1.10 -cell_delay $macro_lib_cells

# annotation
# a driver without parasitics counts only when it has a load, because dangling and tied-off outputs have no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    set pins [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    set ports [expr {[llength $net] ? [llength [get_ports -quiet -of_objects $net]] : 0}]
    if {$pins + $ports > 1} {
      lappend unannotated $name
    }
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# whole design
# OpenSTA runs a captured command in a scope of its own, so every command is passed with its values in place
proc last_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+|INF|-INF)\s*$} $text -> value]} {
    error "no figure in the output of $command: $text"
  }
  return $value
}
set summary [dict create \
  setup_wns [last_number {report_worst_slack -max -digits 2}] \
  setup_tns [last_number {report_tns -max -digits 2}] \
  hold_wns [last_number {report_worst_slack -min -digits 2}] \
  hold_tns [last_number {report_tns -min -digits 2}]]

# boundary paths of each partition instance
# each class is named by the partition's pins, and the mode in which it must carry a timed path
set classes {
  spine_inputs {{in_valid in_first in_data[*] in_key[*] time_now[*] cfg_eq_delay[*] rst_n} func}
  credit {{in_credit} func}
  output_link {{out_valid out_first out_data[*]} func}
  out_ready {{out_ready} func}
  scan {{scan_en scan_in[*] scan_out[*]} shift}
}

proc worst_path {through side} {
  set worst {}
  foreach end [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set boundary {}
dict for {class spec} $classes {
  lassign $spec ports required_mode
  foreach instance $instances {
    set through [get_pins -quiet [lmap port $ports { string cat $instance / $port }]]
    foreach {side check} {max setup min hold} {
      set worst [expr {[llength $through] ? [worst_path $through $side] : {}}]
      dict set boundary $class instances $instance $check $worst
    }
  }
  dict set boundary $class required [expr {$mode eq $required_mode}]
  dict set boundary $class pins $ports
}

# worst paths
set report [open $out.rpt w]
foreach {side title} {max setup min hold} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -format end -digits 2]
  puts $report "$title, worst endpoints\n$text"
  with_output_to_variable text [list report_checks -path_delay $side -fields {slew cap fanout} -digits 2]
  puts $report "$title, worst path\n$text"
}
close $report

# clock arrival at every register and macro clock pin, midway between early and late
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set clock {}
if {$mode eq "func"} {
  # the SDC's port budgets count from the mean over every register of the flat block, partitions included
  dict set clock port_reference [mean_clock_arrival clk]

  set levels [concat top $instances]
  foreach level $levels {
    set sinks($level,flops) {}
    set sinks($level,macros) {}
  }
  set listing [open $out.latency w]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set time [latency $pin]
    if {$time eq ""} {
      error "no rising clock arrival at $name"
    }
    set level top
    foreach instance $instances {
      if {[string first $instance/ $name] == 0} {
        set level $instance
      }
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro_cell} {
      set kind macros
      lappend sinks($level,$kind) [list $time [get_full_name $cell]]
    } else {
      set kind flops
      lappend sinks($level,$kind) [list $time $name]
    }
    puts $listing [format "%9.1f  %-6s %-10s %s" $time [string range $kind 0 end-1] $level $name]
  }
  close $listing

  foreach level $levels {
    set flops [lsort -real -index 0 $sinks($level,flops)]
    if {[llength $flops]} {
      set times [lmap sink $flops { lindex $sink 0 }]
      dict set clock $level flops [dict create count [llength $flops] \
        min [lindex $flops 0] max [lindex $flops end] mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    } else {
      dict set clock $level flops [dict create count 0]
    }
    dict set clock $level macros [lsort -dictionary -index 1 $sinks($level,macros)]
  }

  # a partition's clock pin is timed at the cells that its net reaches first
  foreach instance $instances {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] eq "input"} {
        lappend roots [list [latency $pin] [get_full_name $pin]]
      }
    }
    if {![llength $roots]} {
      error "no cell on the clock net of $instance"
    }
    dict set clock $instance pin [lsort -real -index 0 $roots]
  }
}

# results, written last so that a session that stops leaves none
set result [open $out.result.new w]
puts $result [list top $::env(FLAT_TOP) mode $mode corner $corner parasitics $::env(FLAT_PARASITICS) \
  netlists $::env(FLAT_NETLISTS) spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] \
  leaf_cells $leaf_count instances $instances unannotated $unannotated partially_unannotated $partial \
  summary $summary boundary $boundary clock $clock]
close $result
file rename -force $out.result.new $out.result
