source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/top_lib.tcl

load_top_stage place 0
set_layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers {M4 M5}

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# outline
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$db_block findInst u_egress_$index] getBBox]
  set outline($index) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
set spine_west [lindex $outline(0) 0]
set spine_bottom [lindex $outline(4) 3]
set spine_top [lindex $outline(0) 1]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set crossbar_west [expr {$spine_west - $crossbar_width}]
foreach column {0 1 2} {
  set channel($column) [expr {([lindex $outline($column) 2] + [lindex $outline([expr {$column + 1}]) 0]) / 2}]
}

# free bus tracks over a row: tracks of the bus layer that no obstruction, supply pin or strap covers
proc free_tracks {index} {
  global db_block bus_layer
  set layer [[ord::get_db_tech] findLayer $bus_layer]
  set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set inst [$db_block findInst u_egress_$index]
  set box [$inst getBBox]
  set spans {}
  foreach obstruction [$db_block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $layer && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
      lappend spans [list [$shape yMin] [$shape yMax]]
    }
  }
  foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$inst getOrient] eq "R0"} {
          lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        } else {
          lappend spans [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        }
      }
    }
  }
  set tracks {}
  foreach y [lsort -integer -unique [[$db_block findTrackGrid $layer] getGridY]] {
    if {$y - $keep_out < [$box yMin] || $y + $keep_out > [$box yMax]} {
      continue
    }
    set covered 0
    foreach span $spans {
      lassign $span low high
      if {$y + $keep_out > $low && $y - $keep_out < $high} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend tracks [microns $y]
    }
  }
  return $tracks
}

# nets of a row's buses that take one route, each with its register and the register's height
proc bus_nets {row route} {
  set nets {}
  foreach index [expr {$row eq "north" ? {0 1 2 3} : {4 5 6 7}}] {
    foreach iterm [bus_pins $index] {
      if {[bus_route $index $iterm] ne $route} {
        continue
      }
      set driver [lindex [bus_driver [$iterm getNet]] 0]
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $index $iterm $driver $y]
    }
  }
  return [lsort -integer -index 3 $nets]
}

# registers of the top that the placer drew out of the west column, towards a partition pin or into an edge
# strip, go back into the column beside the spine's mouth, so that the top's clock tree stays in the column
# They are spread over a band of the column's width, since one pile at the mouth's corners crowds its routes.
set moved 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[microns $x] >= $spine_west} {
    set x [expr {$crossbar_west - $channel_width * (1 + $moved % 4)}]
    set y [expr {$spine_bottom + $partition_halo + ($moved * 7 % 40) / 40.0 * ($spine_top - $spine_bottom - 2 * $partition_halo)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
}
puts "registers moved back into the west column: $moved"

# output valid gates at their ports
# Each out_valid port is the partition's valid gated with partitions_live, the top's reset. The placer drew the gate
# towards the reset register in the column, so it goes back beside its port with the port's buffer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set gate_buffers {}
set reset_pins {}
foreach bterm [$db_block getBTerms] {
  if {![regexp {^out_valid\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set port_buffer [[driver_of [$bterm getNet]] getInst]
  set net [[$port_buffer findITerm A] getNet]
  # repair may also have put an inverter pair behind the gate: then the whole chain is taken out by hand
  set chain {}
  set inverters 0
  while {[regexp {^(BUF|INV|CKINV)} [[[set gate [[driver_of $net] getInst]] getMaster] getName]]} {
    lappend chain $gate
    if {![string match BUF* [[$gate getMaster] getName]]} {
      incr inverters
    }
    set net [[$gate findITerm A] getNet]
  }
  if {$inverters % 2 != 0} {
    error "out_valid\[$index\] has an odd number of inverters behind its gate [$gate getName]"
  }
  if {$inverters == 0} {
    foreach cell $chain {
      lappend gate_buffers [$cell getName]
    }
  } else {
    foreach cell $chain {
      if {[llength [[[$cell findITerm Y] getNet] getITerms]] != 2} {
        error "[$cell getName] behind out_valid\[$index\] drives more than the port's path"
      }
    }
    set port_input [$port_buffer findITerm A]
    $port_input disconnect
    $port_input connect $net
    foreach cell $chain {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    puts "out_valid\[$index\]: [llength $chain] cells with $inverters inverters behind the gate removed"
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [set input [$iterm getNet]] eq "NULL"} {
      continue
    }
    lassign [bus_driver $input] source repeaters
    if {$source ne "" && [[[$source getInst] getMaster] isBlock]} {
      foreach inst $repeaters {
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend gate_buffers [$inst getName]
        }
      }
    } else {
      dict set reset_pins $index $iterm
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] == 0 ? round($row_height * $dbu) : [$pin_box yMax] - round(2 * $row_height * $dbu)}]
  foreach inst [list $gate $port_buffer] {
    $inst setLocation $x $y
  }
}
if {[llength $gate_buffers] > 0} {
  remove_buffers [get_cells $gate_buffers]
}

# the reset of each output valid gate
# The reset leaves the column over 500 um to the far ports, which the repair buffers in short steps of small
# buffers. Each gate gets its own chain of large repeaters on M6 and M7 instead, from the reset tree's root
# along the spine's middle, up the channel beside its partition and along the edge strip to the gate.
proc polyline_places {points step} {
  set places {}
  set carried 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$step - $carried}]} {$along < $length} {set along [expr {$along + $step}]} {
      set share [expr {$along / $length}]
      lappend places [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set carried [expr {$length > 0 ? fmod($carried + $length, $step) : $carried}]
  }
  return $places
}
set reset_lane [expr {$spine_middle + $clock_lane + $row_height}]
set reset_repeaters 0
set chain_starts [dict create]
set orphans {}
dict for {index iterm} $reset_pins {

  # back through the reset tree to the gate that drives partitions_live, counting the inversions on the way
  set net [$iterm getNet]
  set inverted 0
  while {[regexp {^(BUF|INV|CKINV)} [set master [[[set driver [[driver_of $net] getInst]] getMaster] getName]]]} {
    lappend orphans [$driver getName]
    if {![string match BUF* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  $iterm disconnect
  $iterm connect $net

  lassign [$driver getLocation] root_x root_y
  lassign [[$iterm getInst] getLocation] gate_x gate_y
  set column [expr {$index % 4}]
  set turn_x [expr {$column == 0 ? $spine_west - $channel_width / 2 : $channel([expr {$column - 1}])}]
  set points [list [list [microns $root_x] [microns $root_y]] [list $spine_west $reset_lane] \
    [list $turn_x $reset_lane] [list $turn_x [microns $gate_y]] [list [microns $gate_x] [microns $gate_y]]]
  set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set repeaters {}
  foreach place [lreverse [polyline_places $points $reset_step]] {
    set repeater [insert_buffer -buffer_cell $reset_repeater -load_pins [get_pins $load] -location $place \
      -buffer_name reset${index}_repeater -net_name reset${index}_wire]
    set load "[get_full_name $repeater]/A"
    lappend repeaters $repeater
  }

  # the chain starts beside that gate, with an inverter where the tree inverted the reset
  set root_place [list [microns $root_x] [microns $root_y]]
  if {$inverted} {
    set first [odb::dbInst_create $db_block [[ord::get_db] findMaster $reset_inverter] reset${index}_inverter]
    $first setLocation $root_x $root_y
    $first setPlacementStatus PLACED
    set first_net [odb::dbNet_create $db_block reset${index}_wire_root]
    set first_load [$db_block findITerm $load]
    $first_load disconnect
    $first_load connect $first_net
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $first_net
    lappend repeaters [get_cells reset${index}_inverter]
  } else {
    lappend repeaters [insert_buffer -buffer_cell $reset_repeater -load_pins [get_pins $load] -location $root_place \
      -buffer_name reset${index}_repeater -net_name reset${index}_wire]
  }
  set nets [get_nets -of_objects [get_pins -of_objects $repeaters -filter "direction == output"]]
  set_dont_touch $repeaters
  set_dont_touch $nets
  set_net_routing -layers $reset_layers $nets
  incr reset_repeaters [llength $repeaters]
  dict lappend chain_starts [$net getName] [get_full_name [lindex $repeaters end]]
}

# The chains leave the partitions_live gate through a buffer of their own and the rest of the reset tree through
# another, and the gate's net is held. Repair had otherwise put the chains behind three load buffers of the tree
# (140 ps), and out_valid missed its budget.
dict for {root_name starts} $chain_starts {
  set root_net [$db_block findNet $root_name]
  set source [driver_of $root_net]
  lassign [[$source getInst] getLocation] source_x source_y
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {$iterm ne $source} {
      lappend loads $iterm
    }
  }
  foreach side {tree chain} {
    set buffer($side) [odb::dbInst_create $db_block [[ord::get_db] findMaster $reset_root_buffer] reset_${side}_root]
    $buffer($side) setLocation $source_x $source_y
    $buffer($side) setPlacementStatus PLACED
    set side_net($side) [odb::dbNet_create $db_block reset_${side}_root_net]
    [$buffer($side) findITerm A] connect $root_net
    [$buffer($side) findITerm Y] connect $side_net($side)
  }
  unset_dont_touch [get_cells $starts]
  foreach iterm $loads {
    set side [expr {[[$iterm getInst] getName] in $starts ? "chain" : "tree"}]
    $iterm disconnect
    $iterm connect $side_net($side)
  }
  set_dont_touch [get_cells $starts]
  set_dont_touch [get_nets $root_name]
  set_dont_touch [get_cells reset_chain_root]
  set_dont_touch [get_nets reset_chain_root_net]
  puts "reset chains: [llength $starts] behind reset_chain_root, [expr {[llength $loads] - [llength $starts]}] other loads\
    behind reset_tree_root"
}

# cells of the old reset tree that now drive nothing
set removed_orphans 0
foreach name [lsort -unique $orphans] {
  set inst [$db_block findInst $name]
  # a cell whose output has no net at all drives nothing either
  while {$inst ne "NULL" && $inst ne ""} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] != 1} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_orphans
    set upstream [driver_of $input]
    set inst [expr {$upstream ne "" && [regexp {^(BUF|INV|CKINV)} [[[$upstream getInst] getMaster] getName]] ? [$upstream getInst] : ""}]
  }
}
puts "output valid resets: $reset_repeaters repeaters, $removed_orphans idle cells removed"

# every buffer that repair put on the buses
set removed {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach iterm [bus_pins $index] {
    foreach inst [lindex [bus_driver [$iterm getNet]] 1] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend removed [$inst getName]
      }
    }
  }
}
remove_buffers [get_cells $removed]
puts "bus buffers removed: [llength $removed]"

# the register's own inverter, which the placer drew towards the partition, goes back beside the register
foreach index {0 1 2 3 4 5 6 7} {
  foreach iterm [bus_pins $index] {
    lassign [bus_driver [$iterm getNet]] driver inverters
    foreach inst $inverters {
      $inst setLocation {*}[[$driver getInst] getLocation]
    }
  }
}

# repeaters in a channel stand in four columns, inside the rows that the partitions' halos leave
set channel_stagger [expr {($channel_width - 2 * $partition_halo) / 5}]

# legal places for the repeaters, claimed one by one in the rows around the planned place, because the
# legalizer shifts a crowded column of them along the channel by several um
set claimed {}
set row_spans {}
set row_orient {}
foreach row [$db_block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / round($row_height * $dbu)}] \
    [list [expr {[microns [$box xMin]] + 3 * $site_width}] [expr {[microns [$box xMax]] - 3 * $site_width}]]
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend claimed [expr {[$box yMin] / round($row_height * $dbu)}] \
      [list [microns [$box xMin]] [microns [expr {[$box xMax] - [$box xMin]}]]]
  }
}

proc claim_place {place width} {
  global claimed row_height site_width row_spans
  lassign $place x y
  set row [expr {int(round($y / $row_height))}]
  foreach row_step {0 1 -1 2 -2 3 -3} {
    set candidate_row [expr {$row + $row_step}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set left [expr {round(($x + $shift * $width) / $site_width) * $site_width}]
      set inside 0
      foreach span [dict get $row_spans $candidate_row] {
        lassign $span span_low span_high
        if {$left >= $span_low && $left + $width <= $span_high} {
          set inside 1
        }
      }
      set free $inside
      foreach taken [expr {[dict exists $claimed $candidate_row] ? [dict get $claimed $candidate_row] : {}}] {
        lassign $taken taken_left taken_width
        if {$left < $taken_left + $taken_width && $taken_left < $left + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend claimed $candidate_row [list $left $width]
        return [list $left [expr {$candidate_row * $row_height}]]
      }
    }
  }
  error "no free place for a cell near $place"
}

# a cell at a claimed place, turned to its row and held there through every later legalization
proc hold_at {inst place} {
  global dbu site_width row_orient
  set width [expr {[[$inst getMaster] getWidth] / double($dbu) + $site_width}]
  lassign [claim_place $place $width] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient [dict get $row_orient [expr {round($y * $dbu)}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

# a chain of repeaters from the driver to the partition pin, through the given places
set repeater_count 0
proc add_repeaters {index iterm places} {
  global bus_repeater repeater_count
  set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set repeaters {}
  foreach place [lreverse $places] {
    set repeater [insert_buffer -buffer_cell $bus_repeater -load_pins [get_pins $load] \
      -location $place -buffer_name bus${index}_repeater -net_name bus${index}_wire]
    hold_at [$::db_block findInst [get_full_name $repeater]] $place
    set load "[get_full_name $repeater]/A"
    lappend repeaters $repeater
    incr repeater_count
  }
  set nets [get_nets -of_objects [get_pins -of_objects $repeaters]]
  set_dont_touch $repeaters
  set_dont_touch $nets
}

# repeater places east of the register, which the placer may have put partway along the bus
proc places_after {register places} {
  global channel_width
  lassign [[$register getInst] getLocation] x
  set x [expr {$x / $::dbu}]
  lmap place $places { if {[lindex $place 0] > $x + $channel_width} { set place } else continue }
}

# far buses: the register and its inverter at the height of the bus track over the partitions, one repeater
# in each channel on the way at that height, and one at the channel's mouth on the spine, from which the wire
# runs along the spine edge to the pin
foreach row {north south} first {0 4} {
  set nets [bus_nets $row over]
  set tracks [free_tracks $first]
  if {[llength $nets] > [llength $tracks]} {
    error "$row row: [llength $nets] far bus wires for [llength $tracks] free tracks"
  }
  set mouth_y [expr {$row eq "north" ? $spine_top - $partition_halo - $row_height : $spine_bottom + $partition_halo}]
  set mouth_step [expr {$row eq "north" ? -$row_height : $row_height}]
  set mouth_row [expr {int($channel_width / $site_width / 10)}]
  set count 0
  foreach net $nets {
    lassign $net index iterm register
    set track [lindex $tracks [expr {int(($count + 0.5) * [llength $tracks] / [llength $nets])}]]
    set column [expr {$index % 4}]
    lassign [[$register getInst] getLocation] register_x
    foreach inst [concat [$register getInst] [lindex [bus_driver [$iterm getNet]] 1]] {
      $inst setLocation $register_x [expr {round($track * $dbu)}]
    }
    set stagger [expr {($count % 4 - 1.5) * $channel_stagger}]
    set places {}
    for {set crossed 0} {$crossed < $column} {incr crossed} {
      lappend places [list [expr {$channel($crossed) + $stagger}] $track]
    }
    set mouth [expr {$column - 1}]
    set mouth_x [expr {$channel($mouth) + ($count % $mouth_row - $mouth_row / 2) * 10 * $site_width}]
    lappend places [list $mouth_x [expr {$mouth_y + $count / $mouth_row * $mouth_step}]]
    add_repeaters $index $iterm [places_after $register $places]
    incr count
  }
  puts [format "%s row: %d far bus wires on %d free tracks" $row [llength $nets] [llength $tracks]]
}

# spine buses: one repeater under each channel on the way, in lanes across the spine ordered as their
# registers and clear of the clock trunk along its middle
set lanes {}
for {set y [expr {$spine_bottom + $partition_halo}]} {$y < $spine_top - $partition_halo - $row_height} {set y [expr {$y + $row_height}]} {
  if {abs($y - $spine_middle) > $clock_lane} {
    lappend lanes $y
  }
}
set nets [lsort -integer -index 3 [concat [bus_nets north spine] [bus_nets south spine]]]
set count 0
foreach net $nets {
  lassign $net index iterm register
  set lane [lindex $lanes [expr {int(($count + 0.5) * [llength $lanes] / [llength $nets])}]]
  set stagger [expr {($count % 4 - 1.5) * $channel_stagger}]
  set places {}
  for {set crossed 0} {$crossed < $index % 4} {incr crossed} {
    lappend places [list [expr {$channel($crossed) + $stagger}] $lane]
  }
  add_repeaters $index $iterm [places_after $register $places]
  incr count
}
puts "spine buses: [llength $nets] wires in [llength $lanes] lanes, $repeater_count repeaters in all"

detailed_placement
check_placement -verbose

# setup on the rest of the design, with the bus repeaters kept
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
clear_channels
check_placement -verbose

report_top_stage buses placement
report_bus_arrivals $build/bus_arrivals.rpt
save_stage buses
