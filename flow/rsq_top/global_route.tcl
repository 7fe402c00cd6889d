source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/top_lib.tcl

load_top_stage buses 0 {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# bus layer: the holdback applies outside the partitions only
# Over a partition each free track lies between two of the partition's own and carries one straight wire
# from channel to channel, with its vias in the channels, so the router may fill all of them. The regions stop
# short of the partitions' edges, because a gcell that straddles an edge takes the cut of both sides.
set_global_routing_layer_adjustment $bus_layer 0
foreach region [open_areas $route_edge_margin] {
  set_global_routing_region_adjustment $region -layer $bus_layer -adjustment $route_adjustment
}

file delete $build/congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 100 \
  -guide_file $build/global_route.guide \
  -congestion_report_file $build/congestion.rpt

# setup at the slow corner and hold at the fast one, with ideal clocks
report_top_stage global_route global_routing
save_stage global_route

# bus tracks: spine and partition rows, from the partitions' placed outlines
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$db_block findInst u_egress_$index] getBBox]
  set outline($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spine_bottom [lindex $outline(4) 3]
set spine_top [lindex $outline(0) 1]

# guides of the bus layers, one list of boxes for each net and layer
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M4 M6}} {
      continue
    }
    set box [$guide getBox]
    lappend guides($layer) [list [$net getName] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# nets that cross the vertical line at x between y0 and y1 on a layer
proc crossing_nets {layer x y0 y1} {
  set nets {}
  foreach guide $::guides($layer) {
    lassign $guide net x_min x_max y
    if {$x_min < $x && $x_max > $x && $y > $y0 && $y < $y1} {
      dict set nets $net 1
    }
  }
  return [dict size $nets]
}

foreach layer {M4 M6} {
  set pitch($layer) [[[ord::get_db_tech] findLayer $layer] getPitch]
}
set lines {}
lappend lines [format "%-34s %-5s %6s %6s %6s" cut layer wires tracks use]
set cuts [list "east face of the west column" [expr {[lindex $outline(0) 0] + $dbu}]]
foreach index {0 1 2} {
  set x [expr {([lindex $outline($index) 2] + [lindex $outline([expr {$index + 1}]) 0]) / 2}]
  lappend cuts "channel east of u_egress_$index" $x
}
foreach {name x} $cuts {
  foreach layer {M4 M6} {
    set wires [crossing_nets $layer $x $spine_bottom $spine_top]
    set tracks [expr {($spine_top - $spine_bottom) / $pitch($layer)}]
    lappend lines [format "%-34s %-5s %6d %6d %5.1f%%" "spine, $name" $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}
foreach index {0 1 2 4 5 6} {
  set x [expr {([lindex $outline($index) 0] + [lindex $outline($index) 2]) / 2}]
  set wires [crossing_nets M6 $x [lindex $outline($index) 1] [lindex $outline($index) 3]]
  set tracks [expr {([lindex $outline($index) 3] - [lindex $outline($index) 1]) / (3 * $pitch(M6))}]
  lappend lines [format "%-34s %-5s %6d %6d %5.1f%%" "over u_egress_$index, middle" M6 $wires $tracks [expr {100.0 * $wires / $tracks}]]
}

# overflow by area, from the router's congestion report
proc area_of {x y} {
  global outline spine_bottom spine_top dbu
  foreach index [array names outline] {
    lassign $outline($index) x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return partitions
    }
  }
  if {$x < [lindex $outline(0) 0]} {
    return "west column"
  }
  if {$y > $spine_bottom && $y < $spine_top} {
    return spine
  }
  return "channels and edge strips"
}
foreach area {spine partitions "west column" "channels and edge strips"} {
  set overflow($area) 0
}
# the router writes no report when nothing overflows
set congestion [open [expr {[file exists $build/congestion.rpt] ? "$build/congestion.rpt" : "/dev/null"}]]
while {[gets $congestion line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> amount]} {
    set pending $amount
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set area [area_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
    incr overflow($area) $pending
  }
}
close $congestion
set total 0
lappend lines "" [format "%-34s %6s" area overflow]
foreach area {spine partitions "west column" "channels and edge strips"} {
  lappend lines [format "%-34s %6d" $area $overflow($area)]
  incr total $overflow($area)
}
lappend lines [format "%-34s %6d" total $total]

set bus_report [open $build/bus_tracks.rpt w]
puts $bus_report [join $lines \n]
close $bus_report
puts [join $lines \n]
