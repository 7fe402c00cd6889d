source [file join [file dirname [info script]] common.tcl]
source [file join $check_dir scan.tcl]

proc macros {} {
  lmap inst [$::db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst
  }
}

# macro orientation
# the buffer macros have every pin on one edge, so bank 0 (west column) is mirrored
# and bank 1 (east column) is not, and both face their pins toward the logic between them
proc check_buffer_orientation {} {
  set core [box_of [$::db_block getCoreArea]]
  set middle [expr {([lindex $core 0] + [lindex $core 2]) / 2.0}]
  set wrong 0
  set count 0
  foreach inst [macros] {
    set name [$inst getName]
    incr count
    if {![regexp {u_bank([01])_[0-3]} $name -> bank]} {
      fail macro_orientation "$name is not a bank macro"
      incr wrong
      continue
    }
    set box [box_of [$inst getBBox]]
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set expected [expr {$bank == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail macro_orientation "$name is placed [$inst getOrient], bank $bank is placed $expected"
      incr wrong
    }
    if {($bank == 0) != ($centre < $middle)} {
      fail macro_orientation "$name stands in the wrong column for bank $bank"
      incr wrong
    }
    set pin_sum 0.0
    set pin_count 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [placed_rect $inst [box_of $shape]] x0 y0 x1 y1
          set pin_sum [expr {$pin_sum + ($x0 + $x1) / 2.0}]
          incr pin_count
        }
      }
    }
    if {$pin_count == 0} {
      fail macro_orientation "$name has no signal pins in its LEF"
      incr wrong
      continue
    }
    set pin_centre [expr {$pin_sum / $pin_count}]
    if {($pin_centre > $centre) != ($centre < $middle)} {
      fail macro_orientation "$name faces its pins outward"
      incr wrong
    }
  }
  if {$count == 0} {
    fail macro_orientation "no macros in the layout"
  } elseif {$wrong == 0} {
    pass macro_orientation "$count bank macros, bank 0 MY on the west, bank 1 R0 on the east, pins inward"
  }
}

# north row R0 and south row MX, so that every input edge faces the spine
proc check_partition_orientation {} {
  set parts [partitions]
  set wrong 0
  foreach inst [macros] {
    if {![regexp {^u_egress_[0-7]$} [$inst getName]]} {
      fail macro_orientation "[$inst getName] is not a partition"
      incr wrong
    }
  }
  set north_bottom {}
  set south_top {}
  dict for {index inst} $parts {
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail macro_orientation "u_egress_$index is placed [$inst getOrient], its row is placed $expected"
      incr wrong
    }
    set box [box_of [$inst getBBox]]
    if {$index < 4} {
      lappend north_bottom [lindex $box 1]
    } else {
      lappend south_top [lindex $box 3]
    }
    if {$index % 4 != 3} {
      set next [box_of [[dict get $parts [expr {$index + 1}]] getBBox]]
      if {[lindex $next 0] <= [lindex $box 0]} {
        fail macro_orientation "u_egress_[expr {$index + 1}] is not east of u_egress_$index"
        incr wrong
      }
    }
  }
  if {[tcl::mathfunc::min {*}$north_bottom] < [tcl::mathfunc::max {*}$south_top]} {
    fail macro_orientation "the north row does not stand above the south row"
    incr wrong
  }
  if {$wrong == 0} {
    pass macro_orientation "u_egress_0 to 3 R0 in the north row, u_egress_4 to 7 MX in the south row"
  }
}

# macros inside the core, apart, and with their keep-outs free of cells
proc check_macro_placement {halo_microns} {
  set core [box_of [$::db_block getCoreArea]]
  set halo [expr {round($halo_microns * $::dbu)}]
  set boxes {}
  set outside 0
  foreach inst [macros] {
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      fail macro_core "[$inst getName] [box_text $box] leaves the core [box_text $core]"
      incr outside
    }
    lappend boxes [$inst getName] $box
  }

  set crossing 0
  foreach {name box} $boxes {
    foreach {other other_box} $boxes {
      if {[string compare $name $other] < 0 && [overlaps $box $other_box]} {
        fail macro_overlap "$name overlaps $other"
        incr crossing
      }
    }
  }

  set intruders 0
  set example ""
  foreach inst [$::db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [box_of [$inst getBBox]]
    foreach {name box} $boxes {
      lassign $box x0 y0 x1 y1
      set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
      if {[overlaps $cell $ring]} {
        incr intruders
        if {$example eq ""} {
          set example "[$inst getName] ([[$inst getMaster] getName]) at [box_text $cell] by $name"
        }
        break
      }
    }
  }

  set count [expr {[llength $boxes] / 2}]
  if {$outside == 0} {
    pass macro_core "$count macros inside the core [box_text $core]"
  }
  if {$intruders > 0} {
    fail macro_keepout "cells within the $halo_microns um keep-out of a macro: $intruders, first $example"
  } else {
    pass macro_keepout "$count macros, no cell within $halo_microns um"
  }
  if {$crossing == 0} {
    pass macro_overlap "$count macros, none overlapping"
  }
}

# pin sides
proc pin_edges {bterm} {
  set die [box_of [$::db_block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr placed
      lassign [box_of $box] x0 y0 x1 y1
      set touched {}
      if {$x0 <= $dx0} { lappend touched west }
      if {$x1 >= $dx1} { lappend touched east }
      if {$y0 <= $dy0} { lappend touched south }
      if {$y1 >= $dy1} { lappend touched north }
      # a pin in a corner belongs to the edge that it reaches in from
      if {[llength $touched] == 2} {
        set inward [expr {$x1 - $x0 > $y1 - $y0 ? {west east} : {south north}}]
        set touched [lmap edge $touched {
          if {$edge ni $inward} {
            continue
          }
          set edge
        }]
      }
      lappend edges [expr {[llength $touched] == 1 ? [lindex $touched 0] : "no single edge"}]
      lappend ::pin_boxes([$bterm getName]) [list $x0 $y0 $x1 $y1]
    }
  }
  if {$placed == 0} {
    return unplaced
  }
  return [lsort -unique $edges]
}

# the partition's inner edge is its south edge in its own frame, because the north row is placed R0 above the spine
proc egress_pin_rule {name} {
  set base [regsub {\[[0-9]+\]$} $name {}]
  if {$base in {in_valid in_first in_data in_key in_credit time_now cfg_eq_delay clk rst_n scan_en scan_in scan_out}} {
    return [list south -1]
  }
  if {$base in {out_valid out_first out_data out_ready}} {
    return [list north -1]
  }
  return {}
}

proc top_pin_rule {name} {
  set base [regsub {\[[0-9]+\]$} $name {}]
  regexp {\[([0-9]+)\]$} $name -> bit
  if {$base in {in_valid in_first in_data in_ready in_error time_sync clk rst_n scan_en scan_in scan_out}} {
    return [list west -1]
  }
  if {$base in {out_valid out_first out_ready}} {
    set output $bit
  } elseif {$base eq "out_data"} {
    set output [expr {$bit / $::beat_bits}]
  } else {
    return {}
  }
  return [list [expr {$output < 4 ? "north" : "south"}] $output]
}

proc check_pin_sides {} {
  if {$::level eq "rsq_top"} {
    set parts [partitions]
    set partition_bits [llength [lsearch -all [lmap mterm [[[dict get $parts 0] getMaster] getMTerms] { $mterm getName }] {out_data\[*}]]
    set top_bits [llength [lsearch -all [lmap bterm [$::db_block getBTerms] { $bterm getName }] {out_data\[*}]]
    if {$partition_bits == 0 || $top_bits != 8 * $partition_bits} {
      error "out_data has $top_bits bits at the top and $partition_bits at the partition"
    }
    set ::beat_bits $partition_bits
  }
  set count 0
  set wrong 0
  foreach bterm [$::db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    incr count
    set rule [expr {$::level eq "rsq_top" ? [top_pin_rule $name] : [egress_pin_rule $name]}]
    if {$rule eq ""} {
      fail pin_side "$name has no side in the floorplan"
      incr wrong
      continue
    }
    lassign $rule edge output
    set edges [pin_edges $bterm]
    if {$edges ne $edge} {
      fail pin_side "$name is on [join $edges {, }], not on the $edge edge"
      incr wrong
      continue
    }
    if {$output >= 0} {
      lassign [box_of [[dict get $parts $output] getBBox]] px0 py0 px1 py1
      foreach box $::pin_boxes($name) {
        lassign $box x0 y0 x1 y1
        if {$x0 < $px0 || $x1 > $px1} {
          fail pin_side "$name lies outside the span of u_egress_$output"
          incr wrong
          break
        }
      }
    }
  }
  if {$count == 0} {
    fail pin_side "no signal pins"
  } elseif {$wrong == 0} {
    if {$::level eq "rsq_top"} {
      pass pin_side "$count pins, inputs and control on the west edge, each output beside its partition"
    } else {
      pass pin_side "$count pins, bus and control on the inner (south) edge, output link on the outer (north) edge"
    }
  }
}

# routed wires, read once: shapes per layer with a first example, and the M6 shapes in full
proc read_wires {} {
  if {[info exists ::routed_nets]} {
    return
  }
  set ::routed_nets 0
  set ::wire_layers [dict create]
  set ::bus_wires {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr ::routed_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set rects [via_rects $via $box]
        } else {
          set rects [list [[$shape getTechLayer] getName] $box]
        }
        foreach {layer rect} $rects {
          if {[dict exists $::wire_layers $layer]} {
            dict with ::wire_layers $layer {
              incr count
            }
          } else {
            dict set ::wire_layers $layer [dict create count 1 example "[$net getName] on $layer at [box_text $rect]"]
          }
          if {$layer eq "M6"} {
            lappend ::bus_wires "[$net getName] wire" $rect
          }
        }
      }
    }
  }
}

proc signal_nets {} {
  lmap net [$::db_block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set net
  }
}

# routing layers: the flow's settings, the pins and any routed wires
proc check_layers {settings} {
  set top_layer [locked_top_layer $::level]
  set limit [layer_level $top_layer]
  set wrong 0
  set layer_settings 0
  dict for {name value} $settings {
    if {![string match *_layer $name] && ![string match *_layers $name]} {
      continue
    }
    incr layer_settings
    foreach token [split [string map {- " "} $value]] {
      if {$token eq ""} {
        continue
      }
      if {[catch {layer_level $token} level]} {
        fail routing_layers "setting $name = $value: $level"
        incr wrong
      } elseif {$level > $limit} {
        fail routing_layers "setting $name = $value reaches above $top_layer"
        incr wrong
      }
    }
  }
  if {$layer_settings == 0} {
    fail routing_layers "the flow's settings name no layers"
    incr wrong
  }

  foreach bterm [$::db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          fail routing_layers "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
          incr wrong
        }
      }
    }
  }

  read_wires
  dict for {layer figures} $::wire_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING" && [layer_level $layer] > $limit} {
      fail routing_layers "wire shapes on $layer: [dict get $figures count], first [dict get $figures example]"
      incr wrong
    }
  }
  if {$wrong == 0} {
    set wires [expr {$::routed_nets > 0 ? "$::routed_nets routed nets" : "no routed wires yet"}]
    pass routing_layers "settings, pins and $wires at or below $top_layer"
  }
}

# the reserved M6 tracks
proc check_bus_settings {settings} {
  set layer [setting $settings bus_layer]
  set share [setting $settings bus_track_share]
  if {$layer ne "M6" || $share != 3} {
    fail reserved_tracks "the flow keeps one $layer track in $share free, the floorplan keeps one M6 track in 3"
    return 0
  }
  return 1
}

# M6 shapes that a reserved track must stay clear of, inside a box; the level's own routed wires count unless
# with_wires is 0
proc layer_shapes {area {with_wires 1}} {
  set layer_name M6
  set shapes {}
  foreach net [$::db_block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set rects [via_rects $via [box_of $box]]
        } else {
          set rects [list [[$box getTechLayer] getName] [box_of $box]]
        }
        foreach {layer rect} $rects {
          if {$layer eq $layer_name && [overlaps $rect $area]} {
            lappend shapes "[$net getName] special wire" $rect
          }
        }
      }
    }
  }
  foreach bterm [$::db_block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [box_of $box]
        if {[[$box getTechLayer] getName] eq $layer_name && [overlaps $rect $area]} {
          lappend shapes "pin [$bterm getName]" $rect
        }
      }
    }
  }
  foreach obstruction [$::db_block getObstructions] {
    set box [$obstruction getBBox]
    set rect [box_of $box]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [overlaps $rect $area]} {
      lappend shapes "routing blockage" $rect
    }
  }
  foreach inst [$::db_block getInsts] {
    if {![overlaps [box_of [$inst getBBox]] $area]} {
      continue
    }
    foreach rect [placed_shapes $inst $layer_name] {
      if {[overlaps $rect $area]} {
        lappend shapes "[$inst getName] ([[$inst getMaster] getName])" $rect
      }
    }
  }
  if {$with_wires} {
    read_wires
    foreach {owner rect} $::bus_wires {
      if {[overlaps $rect $area]} {
        lappend shapes $owner $rect
      }
    }
  }
  return $shapes
}

proc check_partition_tracks {settings} {
  if {![check_bus_settings $settings]} {
    return
  }
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitch]
  set half_width [expr {[$layer getWidth] / 2}]
  set keep_out [expr {$half_width + [$layer getSpacing]}]
  set grid [$::db_block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail reserved_tracks "the layout has no M6 tracks"
    return
  }
  set used [lsort -integer -unique [$grid getGridY]]
  if {[llength $used] == 0} {
    fail reserved_tracks "the layout has no horizontal M6 tracks"
    return
  }
  set die [box_of [$::db_block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set base [lindex $used 0]
  while {$base - $pitch - $half_width >= $dy0} {
    incr base -$pitch
  }
  foreach y $used {
    if {($y - $base) % $pitch != 0} {
      fail reserved_tracks "M6 track at [microns $y] um is off the [microns $pitch] um grid"
      return
    }
  }
  set present [dict create]
  foreach y $used {
    dict set present $y 1
  }
  set missing {}
  set total 0
  for {set y $base} {$y + $half_width <= $dy1} {incr y $pitch} {
    if {![dict exists $present $y]} {
      lappend missing [expr {($y - $base) / $pitch}]
    }
    incr total
  }
  if {[llength $missing] == 0} {
    fail reserved_tracks "every M6 track position carries a track, none is kept free"
    return
  }
  set phase [expr {[lindex $missing 0] % 3}]
  set expected 0
  for {set index $phase} {$index < $total} {incr index 3} {
    incr expected
  }
  set stray [lsearch -all -inline -not [lmap index $missing { expr {$index % 3} }] $phase]
  if {[llength $stray] > 0 || [llength $missing] != $expected} {
    fail reserved_tracks "[llength $missing] M6 positions without a track, not every third of $total"
    return
  }

  set blocked [dict create]
  set example ""
  foreach {owner rect} [layer_shapes $die] {
    lassign $rect x0 y0 x1 y1
    set first [expr {int(ceil(double($y0 - $keep_out - $base) / $pitch))}]
    for {set index $first} {$base + $index * $pitch < $y1 + $keep_out} {incr index} {
      set y [expr {$base + $index * $pitch}]
      if {$index % 3 == $phase && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
        dict set blocked $index 1
        if {$example eq ""} {
          set example "$owner covers [microns $y] um"
        }
      }
    }
  }
  set reserved_y [microns [expr {$base + $phase * $pitch}]]
  if {[dict size $blocked] > 0} {
    fail reserved_tracks "[dict size $blocked] of $expected reserved M6 tracks are covered, first $example"
  } else {
    pass reserved_tracks "$expected of $total M6 tracks free (y = $reserved_y + k * [microns [expr {3 * $pitch}]] um)"
  }
}

# track positions, of the list tracks starting at first, that shapes inside area cover or come within keep_out of,
# each with the x spans and owners of those shapes
proc covered_tracks {shapes area tracks first pitch keep_out} {
  set covered [dict create]
  foreach {owner rect} $shapes {
    if {![overlaps $rect $area]} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    set position [expr {max(0, int(ceil(double($y0 - $keep_out - $first) / $pitch)))}]
    for {} {$position < [llength $tracks]} {incr position} {
      set y [lindex $tracks $position]
      if {$y >= $y1 + $keep_out} {
        break
      }
      if {$y > $y0 - $keep_out} {
        dict lappend covered $position [list $x0 $x1 $owner]
      }
    }
  }
  return $covered
}

# orientation of a rectangle about the origin, in the database's names
proc orient_rect {orient rect} {
  lassign $rect x0 y0 x1 y1
  switch $orient {
    R0 { return $rect }
    R90 { return [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    R180 { return [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    R270 { return [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    MX { return [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY { return [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    MXR90 { return [list $y0 $x0 $y1 $x1] }
    MYR90 { return [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
  }
  error "unknown orientation $orient"
}

proc move_rect {rect dx dy} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# the placement of a partition as an orientation and the shift that follows it, from the partition's own frame
proc partition_frame {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [orient_rect $orient [list 0 0 [$master getWidth] [$master getHeight]]] ox oy
  lassign [box_of [$inst getBBox]] px py
  return [list $orient [expr {$px - $ox}] [expr {$py - $oy}]]
}

proc to_top {frame rect} {
  lassign $frame orient dx dy
  return [move_rect [orient_rect $orient $rect] $dx $dy]
}

proc to_partition {frame rect} {
  lassign $frame orient dx dy
  set inverse [dict get {R0 R0 R90 R270 R180 R180 R270 R90 MX MX MY MY MXR90 MXR90 MYR90 MYR90} $orient]
  return [orient_rect $inverse [move_rect $rect [expr {-$dx}] [expr {-$dy}]]]
}

proc rect_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# DEF via definitions: routing layers and M6 shapes about the via origin, in DEF units
proc def_vias {section} {
  set tech [ord::get_db_tech]
  set vias [dict create]
  foreach statement [split $section ";"] {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    if {[lindex $tokens 0] ne "-"} {
      continue
    }
    set name [lindex $tokens 1]
    set layers {}
    set rects {}
    set rule [dict create ROWCOL {1 1} ORIGIN {0 0} OFFSET {0 0 0 0}]
    set count [llength $tokens]
    for {set index 2} {$index < $count} {incr index} {
      if {[lindex $tokens $index] ne "+"} {
        continue
      }
      set keyword [lindex $tokens [incr index]]
      switch $keyword {
        RECT - POLYGON {
          set layer [lindex $tokens [incr index]]
          set numbers {}
          for {incr index} {$index < $count && [lindex $tokens $index] ne "+"} {incr index} {
            if {[string is integer -strict [lindex $tokens $index]]} {
              lappend numbers [lindex $tokens $index]
            } elseif {[lindex $tokens $index] eq "MASK"} {
              incr index
            }
          }
          incr index -1
          set xs [lmap {x y} $numbers { set x }]
          set ys [lmap {x y} $numbers { set y }]
          lappend layers $layer
          lappend rects $layer [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
        VIARULE {
          incr index
        }
        CUTSIZE - CUTSPACING - ROWCOL - ORIGIN {
          dict set rule $keyword [lrange $tokens $index+1 $index+2]
          incr index 2
        }
        LAYERS {
          dict set rule LAYERS [lrange $tokens $index+1 $index+3]
          incr index 3
        }
        ENCLOSURE - OFFSET {
          dict set rule $keyword [lrange $tokens $index+1 $index+4]
          incr index 4
        }
        PATTERN {
          incr index
        }
      }
    }
    # a generated via: the cut array, enclosed on each metal layer, then moved by its offsets
    if {[dict exists $rule LAYERS]} {
      foreach key {CUTSIZE CUTSPACING ENCLOSURE} {
        if {![dict exists $rule $key]} {
          error "via $name has LAYERS but no $key"
        }
      }
      lassign [dict get $rule CUTSIZE] cut_x cut_y
      lassign [dict get $rule CUTSPACING] space_x space_y
      lassign [dict get $rule ROWCOL] rows columns
      lassign [dict get $rule ORIGIN] origin_x origin_y
      set width [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
      set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
      lassign [dict get $rule LAYERS] bottom cut top
      foreach layer [list $bottom $top] {enclosure_x enclosure_y} [dict get $rule ENCLOSURE] \
          {offset_x offset_y} [dict get $rule OFFSET] {
        set half_x [expr {($width + 1) / 2 + $enclosure_x}]
        set half_y [expr {($height + 1) / 2 + $enclosure_y}]
        set shift_x [expr {$origin_x + $offset_x}]
        set shift_y [expr {$origin_y + $offset_y}]
        lappend layers $layer
        lappend rects $layer [list [expr {$shift_x - $half_x}] [expr {$shift_y - $half_y}] \
          [expr {$shift_x + $half_x}] [expr {$shift_y + $half_y}]]
      }
    }
    set routing {}
    foreach layer [lsort -unique $layers] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        lappend routing $layer
      }
    }
    set m6 [lmap {layer rect} $rects {
      if {$layer ne "M6"} {
        continue
      }
      set rect
    }]
    dict set vias $name [dict create layers $routing m6 $m6 scaled 0]
  }
  return $vias
}

# a via of the partition's routing, from the DEF or the technology, with its M6 shapes in database units
proc partition_via {name} {
  if {[dict exists $::partition_vias $name]} {
    set via [dict get $::partition_vias $name]
    if {![dict get $via scaled]} {
      dict set via m6 [lmap rect [dict get $via m6] { lmap value $rect { expr {$value * $::partition_scale} } }]
      dict set via scaled 1
      dict set ::partition_vias $name $via
    }
    return $via
  }
  set tech_via [[ord::get_db_tech] findVia $name]
  if {$tech_via eq "NULL"} {
    error "via $name is defined neither in the partition's DEF nor in the technology"
  }
  set m6 {}
  foreach box [$tech_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend m6 [box_of $box]
    }
  }
  set via [dict create layers [list [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]] \
    m6 $m6 scaled 1]
  dict set ::partition_vias $name $via
  return $via
}

# a routing statement's M6 shapes: wire segments with their end extensions, patches and via pads
proc path_shapes {tokens width rule_widths} {
  set default_width $width
  set layer [lindex $tokens 0]
  set shapes {}
  set last {}
  set virtual 0
  set scale $::partition_scale
  set count [llength $tokens]
  for {set index 1} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      ( {
        set end [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens $index+1 $end-1]
        set index $end
        lassign $values x y extension
        if {$x eq "*"} {
          set x [lindex $last 0]
        } else {
          set x [expr {$x * $scale}]
        }
        if {$y eq "*"} {
          set y [lindex $last 1]
        } else {
          set y [expr {$y * $scale}]
        }
        set extension [expr {$extension eq "" ? $width / 2 : $extension * $scale}]
        set point [list $x $y $extension]
        if {$last ne "" && !$virtual && $layer eq "M6"} {
          lassign $last lx ly le
          set half [expr {$width / 2}]
          if {$ly == $y} {
            lassign [expr {$lx <= $x ? [list $lx $le $x $extension] : [list $x $extension $lx $le]}] a ea b eb
            lappend shapes [list [expr {$a - $ea}] [expr {$y - $half}] [expr {$b + $eb}] [expr {$y + $half}]]
          } elseif {$lx == $x} {
            lassign [expr {$ly <= $y ? [list $ly $le $y $extension] : [list $y $extension $ly $le]}] a ea b eb
            lappend shapes [list [expr {$x - $half}] [expr {$a - $ea}] [expr {$x + $half}] [expr {$b + $eb}]]
          } else {
            lappend shapes [list [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
              [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}]]
          }
        }
        set last $point
        set virtual 0
      }
      VIRTUAL {
        set virtual 1
      }
      MASK - STYLE {
        incr index
      }
      TAPER {
        set width $default_width
      }
      TAPERRULE {
        set rule [lindex $tokens [incr index]]
        set width [expr {[dict exists $rule_widths $rule] ? [dict get $rule_widths $rule] : $default_width}]
      }
      RECT {
        set values [lrange $tokens $index+2 $index+5]
        incr index 6
        if {$layer eq "M6"} {
          lassign $last x y
          lassign $values x0 y0 x1 y1
          lappend shapes [list [expr {$x + $x0 * $scale}] [expr {$y + $y0 * $scale}] \
            [expr {$x + $x1 * $scale}] [expr {$y + $y1 * $scale}]]
        }
      }
      default {
        set via [partition_via $token]
        set orient R0
        set next [lindex $tokens $index+1]
        if {$next in {N S E W FN FS FE FW}} {
          set orient [dict get {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90} $next]
          incr index
        }
        lassign $last x y
        foreach rect [dict get $via m6] {
          lappend shapes [move_rect [orient_rect $orient $rect] $x $y]
        }
        set layers [dict get $via layers]
        set layer [expr {$layer eq [lindex $layers 0] ? [lindex $layers end] : [lindex $layers 0]}]
      }
    }
  }
  return $shapes
}

# routed M6 wires and via pads of the partition, in its own frame (die corner at the origin), binned by area
# The DEF is read as text, since the database already holds the top and the abstract does not carry these wires.
proc read_partition_def {} {
  set file [argument CHECK_PARTITION_DEF]
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream

  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text [expr {max(0, $nets_start)}]]
  if {$nets_start < 0 || $nets_end < 0} {
    error "$file has no NETS section"
  }
  set header_end [string first "\nCOMPONENTS " $text]
  if {$header_end < 0 || $header_end > $nets_start} {
    set header_end $nets_start
  }
  set header "\n[string range $text 0 $header_end]"
  if {![regexp {\n\s*DESIGN\s+(\S+)\s*;} $header -> design]} {
    error "$file names no design"
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$file holds $design, which is not a block of the top"
  }
  set ::partition_master $master
  if {![regexp {\n\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $header -> units] || $::dbu % $units != 0} {
    error "$file gives no distance units that [microns 1] um divides"
  }
  set ::partition_scale [expr {$::dbu / $units}]
  if {![regexp {\n\s*DIEAREA\s+([^;]*);} $header -> points]} {
    error "$file has no DIEAREA"
  }
  set numbers [regexp -all -inline -- {-?[0-9]+} $points]
  set xs [lmap {x y} $numbers { expr {$x * $::partition_scale} }]
  set ys [lmap {x y} $numbers { expr {$y * $::partition_scale} }]
  set die_x [tcl::mathfunc::min {*}$xs]
  set die_y [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $die_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $die_y}]
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    error "$file has a die of [microns $width] x [microns $height] um, the abstract of $design\
      [microns [$master getWidth]] x [microns [$master getHeight]] um"
  }

  set tech_layer [[ord::get_db_tech] findLayer M6]
  set rule_widths [dict create]
  set rules_start [string first "\nNONDEFAULTRULES " $header]
  if {$rules_start >= 0} {
    foreach statement [split [string range $header $rules_start [string first "\nEND NONDEFAULTRULES" $header]] ";"] {
      if {[regexp -- {-\s+(\S+)} $statement -> rule] && [regexp {\mLAYER\s+M6\s+WIDTH\s+([0-9]+)} $statement -> rule_width]} {
        dict set rule_widths $rule [expr {$rule_width * $::partition_scale}]
      }
    }
  }
  set ::partition_vias [dict create]
  set vias_start [string first "\nVIAS " $header]
  if {$vias_start >= 0} {
    set ::partition_vias [def_vias [string range $header $vias_start+6 [string first "\nEND VIAS" $header]]]
  }

  # only the paths that name M6 or a via with an M6 shape can leave a shape on M6
  set names [list M6]
  dict for {name via} $::partition_vias {
    if {[llength [dict get $via m6]] > 0} {
      lappend names $name
    }
  }
  foreach via [[ord::get_db_tech] getVias] {
    if {[lsearch -exact [lmap box [$via getBoxes] { [$box getTechLayer] getName }] M6] >= 0} {
      lappend names [$via getName]
    }
  }
  set touch "\\m([join [lmap name [lsort -unique $names] { regsub -all {[][{}()*+?.\\^$|]} $name {\\&} }] |])\\M"

  set ::partition_shapes {}
  set default_width [$tech_layer getWidth]
  foreach statement [split [string range $text $nets_start+6 $nets_end] ";"] {
    if {![regexp $touch $statement]} {
      continue
    }
    regsub -all -line {(^|\s)#.*$} $statement {} statement
    if {![regexp {^\s*-\s+(\S+)} $statement -> net]} {
      continue
    }
    set width $default_width
    if {[regexp {\mNONDEFAULTRULE\s+(\S+)} $statement -> rule] && [dict exists $rule_widths $rule]} {
      set width [dict get $rule_widths $rule]
    }
    foreach routing [regexp -all -inline {\m(?:ROUTED|FIXED|COVER|NOSHIELD)\s[^+]*} $statement] {
      regsub {^\S+} $routing {} routing
      foreach path [split [regsub -all {\sNEW\s} $routing \x01] \x01] {
        if {![regexp $touch $path]} {
          continue
        }
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $path]]
        foreach rect [path_shapes $tokens $width $rule_widths] {
          lappend ::partition_shapes $net [move_rect $rect [expr {-$die_x}] [expr {-$die_y}]]
        }
      }
    }
  }

  set ::partition_bin 2000
  set ::partition_bins [dict create]
  set index 0
  foreach {net rect} $::partition_shapes {
    lassign $rect x0 y0 x1 y1
    for {set by [expr {$y0 / $::partition_bin}]} {$by <= $y1 / $::partition_bin} {incr by} {
      for {set bx [expr {$x0 / $::partition_bin}]} {$bx <= $x1 / $::partition_bin} {incr bx} {
        dict lappend ::partition_bins "$bx $by" $index
      }
    }
    incr index 2
  }
}

# partition shapes, in the partition's frame, that come closer than spacing to a rectangle in that frame
proc partition_neighbours {rect spacing} {
  lassign $rect x0 y0 x1 y1
  set found {}
  set seen [dict create]
  for {set by [expr {($y0 - $spacing) / $::partition_bin}]} {$by <= ($y1 + $spacing) / $::partition_bin} {incr by} {
    for {set bx [expr {($x0 - $spacing) / $::partition_bin}]} {$bx <= ($x1 + $spacing) / $::partition_bin} {incr bx} {
      if {![dict exists $::partition_bins "$bx $by"]} {
        continue
      }
      foreach index [dict get $::partition_bins "$bx $by"] {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        set shape [lindex $::partition_shapes $index+1]
        if {[rect_gap $rect $shape] < $spacing} {
          lappend found [lindex $::partition_shapes $index] $shape
        }
      }
    }
  }
  return $found
}

# The partition's abstract, the top's obstructions of the partition's own tracks and the top's special wires must
# leave every third M6 track free over each partition. The top's routed signal wires are the users of those
# tracks, so they do not count against them; each must keep off every track that the partition's shapes cover,
# and by the M6 spacing off the partition's own routed M6 wires.
proc check_top_tracks {settings} {
  if {![check_bus_settings $settings]} {
    return
  }
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitch]
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set keep_out [expr {$half_width + $spacing}]
  set grid [$::db_block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail reserved_tracks "the layout has no M6 tracks"
    return
  }
  set used [lsort -integer -unique [$grid getGridY]]
  set base [lindex $used 0]
  foreach y $used {
    if {($y - $base) % $pitch != 0} {
      fail reserved_tracks "top M6 track at [microns $y] um is off the [microns $pitch] um grid"
      return
    }
  }
  set present [dict create]
  foreach y $used {
    dict set present $y 1
  }
  set wrong 0
  set counts {}
  set uses {}
  set shapes [layer_shapes [box_of [$::db_block getDieArea]] 0]
  read_wires
  dict for {index inst} [partitions] {
    set area [box_of [$inst getBBox]]
    lassign $area px0 py0 px1 py1
    set tracks {}
    for {set y [expr {$base + int(ceil(double($py0 + $half_width - $base) / $pitch)) * $pitch}]} \
        {$y + $half_width <= $py1} {incr y $pitch} {
      if {![dict exists $present $y]} {
        fail reserved_tracks "the top has no M6 track at [microns $y] um over u_egress_$index"
        incr wrong
      }
      lappend tracks $y
    }
    set first [lindex $tracks 0]
    set blocked [covered_tracks $shapes $area $tracks $first $pitch $keep_out]
    # the top's own M6 wires over the partition, on any track that its shapes cover
    set used [covered_tracks $::bus_wires $area $tracks $first $pitch $keep_out]
    set clashes 0
    set clash_example ""
    dict for {position spans} $used {
      if {![dict exists $blocked $position]} {
        continue
      }
      set clash ""
      foreach span $spans {
        lassign $span x0 x1 owner
        foreach other [dict get $blocked $position] {
          lassign $other ox0 ox1 other_owner
          if {$x0 < $ox1 + $spacing && $ox0 < $x1 + $spacing} {
            set clash "$owner at [microns [lindex $tracks $position]] um, against $other_owner"
            break
          }
        }
        if {$clash ne ""} {
          break
        }
      }
      if {$clash ne ""} {
        incr clashes
        if {$clash_example eq ""} {
          set clash_example $clash
        }
      }
    }
    if {$clashes > 0} {
      fail reserved_tracks "u_egress_$index: top wires on $clashes M6 tracks that the partition covers, first $clash_example"
      incr wrong
    }

    # the top's own M6 wires against the partition's routed M6 wires
    if {[$inst getMaster] ne $::partition_master} {
      error "u_egress_$index is a [[$inst getMaster] getName], the partition DEF holds [$::partition_master getName]"
    }
    set frame [partition_frame $inst]
    set reach [list [expr {$px0 - $spacing}] [expr {$py0 - $spacing}] [expr {$px1 + $spacing}] [expr {$py1 + $spacing}]]
    set near 0
    set near_example ""
    foreach {owner rect} $::bus_wires {
      if {![overlaps $rect $reach]} {
        continue
      }
      set local [to_partition $frame $rect]
      set neighbours [partition_neighbours $local $spacing]
      if {[llength $neighbours] == 0} {
        continue
      }
      incr near
      if {$near_example eq ""} {
        lassign $neighbours net shape
        set near_example "$owner at [box_text $rect], [format %.3f [expr {[rect_gap $local $shape] / $::dbu}]] um\
          from the partition's net $net at [box_text [to_top $frame $shape]]"
      }
    }
    if {$near > 0} {
      fail reserved_tracks "u_egress_$index: top M6 shapes closer than [microns $spacing] um to the partition's routed\
        M6 wires: $near, first $near_example"
      incr wrong
    }
    set best_phase 0
    set best_count [llength $tracks]
    for {set phase 0} {$phase < 3} {incr phase} {
      set covered 0
      for {set position $phase} {$position < [llength $tracks]} {incr position 3} {
        if {[dict exists $blocked $position]} {
          incr covered
        }
      }
      if {$covered < $best_count} {
        set best_phase $phase
        set best_count $covered
      }
    }
    set reserved [expr {([llength $tracks] - $best_phase + 2) / 3}]
    if {$best_count > 0} {
      for {set position $best_phase} {![dict exists $blocked $position]} {incr position 3} {}
      set example "[lindex [dict get $blocked $position] 0 2] covers [microns [lindex $tracks $position]] um"
      fail reserved_tracks "u_egress_$index: $best_count of $reserved tracks in the freest third of M6 are covered, first $example"
      incr wrong
    }
    lappend counts $reserved
    lappend uses [dict size $used]
  }
  if {$wrong == 0} {
    pass reserved_tracks "every third M6 track free over each partition ([tcl::mathfunc::min {*}$counts] or more tracks),\
      top wires on [tcl::mathfunc::min {*}$uses] to [tcl::mathfunc::max {*}$uses] M6 tracks over a partition, none that\
      the partition covers and none within [microns $spacing] um of its [expr {[llength $::partition_shapes] / 2}]\
      routed M6 shapes"
  }
}

# channels hold repeaters and clock buffers alone
proc check_channel_cells {} {
  set wrong 0
  set counts {}
  foreach {name box} [channels] {
    set others 0
    set repeaters 0
    set example ""
    foreach inst [$::db_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![overlaps [box_of [$inst getBBox]] $box]} {
        continue
      }
      if {[is_repeater $master]} {
        incr repeaters
      } elseif {![is_tap $master] && ![is_spacer $master]} {
        incr others
        if {$example eq ""} {
          set example "[$inst getName] ([$master getName])"
        }
      }
    }
    if {$others > 0} {
      fail channel_cells "cells other than repeaters in the channel $name: $others, first $example"
      incr wrong
    }
    lappend counts $repeaters
  }
  if {$wrong == 0} {
    pass channel_cells "6 channels hold repeaters, clock buffers and taps alone ([join $counts {, }] repeaters)"
  }
}

if {[catch {read_layout} message]} {
  fail input $message
  finish
}
if {[catch {read_settings} settings]} {
  fail input $settings
  finish
}
if {$level eq "rsq_top" && [catch {read_partition_def} message]} {
  fail input $message
  finish
}
puts "level $level, [llength [$db_block getInsts]] instances, die [box_text [box_of [$db_block getDieArea]]]"

run_step utilization {check_utilization}
if {$level eq "rsq_egress"} {
  run_step macro_orientation {check_buffer_orientation}
  run_step macro_keepout {check_macro_placement [setting $settings macro_halo]}
} else {
  run_step macro_orientation {check_partition_orientation}
  run_step macro_keepout {check_macro_placement [setting $settings partition_halo]}
}
run_step pin_side {check_pin_sides}
run_step routing_layers {check_layers $settings}
if {$level eq "rsq_egress"} {
  run_step reserved_tracks {check_partition_tracks $settings}
} else {
  run_step reserved_tracks {check_top_tracks $settings}
  run_step channel_width {check_channel_widths}
  run_step channel_cells {check_channel_cells}
}
run_step scan {check_scan}
finish
