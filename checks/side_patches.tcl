set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]

proc nanometres {values} {
  return [lmap value $values { format %g [expr {$value * 1000.0 / $::dbu}] }]
}

# edges touch or overlap
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# side of the via box on which the patch lies wholly, or none
proc patch_side {patch via_box} {
  lassign $patch px0 py0 px1 py1
  lassign $via_box vx0 vy0 vx1 vy1
  if {$px1 <= $vx0} {
    return west
  }
  if {$px0 >= $vx1} {
    return east
  }
  if {$py1 <= $vy0} {
    return south
  }
  if {$py0 >= $vy1} {
    return north
  }
  return none
}

# pins of the net whose shapes on the layer touch the via box or the patch
proc pins_at {net layer boxes} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set rect [placed_rect $inst [box_of $shape]]
        if {[lsearch -exact [lmap box $boxes { touches $box $rect }] 1] >= 0} {
          lappend found "[$inst getName] ([[$inst getMaster] getName] [[$iterm getMTerm] getName], [$inst getOrient])"
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

run_step input {
  read_layout
}
if {$failures > 0} {
  finish
}
set stage [file rootname [file tail [argument CHECK_DEF]]]

# the lowest routing layer and the vias that land on it
set bottom_layer {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 1} {
    set bottom_layer $layer
  }
}
if {$bottom_layer eq ""} {
  fail input "the technology has no routing layer"
  finish
}
set bottom_vias {}
foreach via [[ord::get_db_tech] getVias] {
  if {[$via getBottomLayer] eq $bottom_layer} {
    lappend bottom_vias [$via getName]
  }
}
puts "$stage: patches on [$bottom_layer getName] beside [join $bottom_vias {, }]"

# patches on the lowest layer wholly beside a via of the same net
set decoder [odb::dbWireDecoder]
set patches 0
set patched_nets 0
set all_patches 0
set by_pin [dict create]
set by_shape [dict create]
run_step patches {
  foreach net [$db_block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set via_boxes {}
    set net_patches {}
    set point {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        if {[$via getName] ni $bottom_vias} {
          continue
        }
        lassign $point x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $bottom_layer} {
            lappend via_boxes [list [$via getName] $x $y \
              [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
          }
        }
      } elseif {$op == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $bottom_layer} {
        lassign $point x y
        lassign [$decoder getRect] x0 y0 x1 y1
        lappend net_patches [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        incr all_patches
      }
    }

    set found 0
    foreach patch $net_patches {
      foreach via_box $via_boxes {
        lassign $via_box via_name x y box
        if {![touches $patch $box] || [set side [patch_side $patch $box]] eq "none"} {
          continue
        }
        lassign $patch px0 py0 px1 py1
        set relative [nanometres [list [expr {$px0 - $x}] [expr {$py0 - $y}] [expr {$px1 - $x}] [expr {$py1 - $y}]]]
        set size [join [nanometres [list [expr {$px1 - $px0}] [expr {$py1 - $py0}]]] " x "]
        set pins [pins_at $net $bottom_layer [list $box $patch]]
        puts "side patch: net [$net getName], $via_name at ([microns $x], [microns $y]) um,\
          patch $side of it, $size nm at ($relative) nm from its centre, pin [join $pins {; }]"
        foreach pin $pins {
          regexp {\((\S+) (\S+),} $pin -> master terminal
          dict incr by_pin "$master $terminal"
        }
        if {[llength $pins] == 0} {
          dict incr by_pin "no pin"
        }
        dict incr by_shape "$side $size"
        incr patches
        incr found
        break
      }
    }
    if {$found > 0} {
      incr patched_nets
    }
  }
}
if {$failures > 0} {
  finish
}

# tallies
foreach {tally title} {by_pin "by pin" by_shape "by side and size"} {
  set entries [lsort -integer -decreasing -index 1 [lmap {key count} [set $tally] { list $key $count }]]
  if {[llength $entries] > 0} {
    puts "$title: [join [lmap entry $entries { format {%s %d} {*}$entry }] {, }]"
  }
}

set figure "$patches side patches on $patched_nets nets, of $all_patches patches on [$bottom_layer getName]"
if {$patches > 0} {
  fail $stage $figure
} else {
  pass $stage $figure
}
finish
