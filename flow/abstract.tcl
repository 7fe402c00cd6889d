source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block/setup.tcl

# the top reads the views without the partition's input drivers, which it replaces with its own
set ::env(SDC_NO_DRIVER) 1
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
load_stage $stage [list $corner]
if {$stage in {route eco final}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner $build/${block}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# abstract
# merged M6 obstructions would span each supply pair and close the free tracks beside it, so the M6
# obstruction is dropped once every M6 shape of the partition is seen to keep off the free tracks
check_free_tracks $bus_layer $bus_track_share
# shapes grow by no spacing before they merge, so that the top reaches each pin between its neighbours; the
# layers are kept in detail only within 1 um of the edges, where the pins are, and closed inside
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $build/$block.lef
set lef [open $build/$block.lef]
set lines [split [read $lef] \n]
close $lef

# An abstract from the layout draws the partition's own wire behind each signal pin as an obstruction over the
# pin, so a top wire that ends on the pin would keep out of metal of its own net. Each obstruction that overlaps
# a pin on its layer is that pin's net (the partition's layout has no short), and so is every obstruction that
# touches it within the edge band where the abstract keeps detail; they join the pin's port. The supply pins are
# M6 straps that take their current through the V5 cuts onto the M5 columns, so each strap is written as one
# piece around each cut, and a grid analysis of the top draws the partition's current where its cuts are rather
# than at the middle of each strap.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set band [expr {1.0 + 0.001}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
proc rect_in_band {r} {
  upvar band band die_w die_w die_h die_h
  lassign $r x0 y0 x1 y1
  expr {$y1 <= $band || $y0 >= $die_h - $band || $x1 <= $band || $x0 >= $die_w - $band}
}
proc rects_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc rects_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# first pass: the pins' shapes and the obstructions, by layer
set pin ""
set layer ""
set in_obstruction 0
set pin_rects {}
set obstructions {}
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$in_obstruction} {
      dict lappend obstructions $layer [list $index [list $x0 $y0 $x1 $y1]]
    } elseif {$pin ne "" && $pin ni {VDD VSS}} {
      lappend pin_rects [list $pin $layer [list $x0 $y0 $x1 $y1]]
    }
  } elseif {[regexp {^\s*END\s*$} $line] && $in_obstruction} {
    set in_obstruction 0
  }
  incr index
}

# obstructions that join a pin: those that overlap it, then those in the band that touch one of them
set moved [dict create]
set joined [dict create]
foreach entry $pin_rects {
  lassign $entry name layer rect
  if {![dict exists $obstructions $layer]} {
    continue
  }
  set front {}
  foreach obstruction [dict get $obstructions $layer] {
    lassign $obstruction at box
    if {![dict exists $moved $at] && [rects_overlap $box $rect]} {
      if {![rect_in_band $box]} {
        error "the obstruction $box on $layer over pin $name reaches past the abstract's edge band"
      }
      dict set moved $at $name
      dict lappend joined $name [list $layer $box]
      lappend front $box
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction at box
      if {[dict exists $moved $at] || ![rect_in_band $box]} {
        continue
      }
      foreach seed $front {
        if {[rects_touch $box $seed]} {
          dict set moved $at $name
          dict lappend joined $name [list $layer $box]
          lappend next $box
          break
        }
      }
    }
    set front $next
  }
}
puts "abstract: [dict size $moved] obstruction shapes joined [dict size $joined] pins"

# the V5 cuts under each supply strap, from the layout
set cuts [dict create]
foreach net_name {VDD VSS} {
  set xs {}
  foreach swire [[$db_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA56"} {
        lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  dict set cuts $net_name $xs
}
proc strap_pieces {net_name rect} {
  upvar cuts cuts dbu dbu
  lassign $rect x0 y0 x1 y1
  set ylo [expr {round($y0 * $dbu)}]
  set yhi [expr {round($y1 * $dbu)}]
  set xs {}
  foreach cut [dict get $cuts $net_name] {
    lassign $cut x y
    if {$y >= $ylo && $y <= $yhi} {
      lappend xs $x
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] < 2} {
    return [list $rect]
  }
  set pieces {}
  set left [expr {round($x0 * $dbu)}]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    # the boundary lies on the manufacturing grid between two cuts
    set right [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    lappend pieces [list [expr {$left / double($dbu)}] $y0 [expr {$right / double($dbu)}] $y1]
    set left $right
  }
  lappend pieces [list [expr {$left / double($dbu)}] $y0 $x1 $y1]
  return $pieces
}

# cuts behind the pins
# The top lands its VIA56 on a pin of the edge band, where the partition's own VIA56 on the same wire can lie
# closer than the V5 spacing (32 nm at a pin of u_egress_6 in a DRC draw of the top), since the abstract had no
# cut layer. Each V5 cut within the band that touches a pin's M5 joins that pin's port, so the top's router
# either lands on it or keeps its spacing, and any other is an obstruction.
set cut_layer [[ord::get_db_tech] findLayer V5]
set pin_layer_rects {}
foreach entry $pin_rects {
  lassign $entry name layer rect
  if {$layer eq "M5"} {
    lappend pin_layer_rects [list $name $rect]
  }
}
dict for {name shapes} $joined {
  foreach shape $shapes {
    lassign $shape layer rect
    if {$layer eq "M5"} {
      lappend pin_layer_rects [list $name $rect]
    }
  }
}
set cut_obstructions {}
set cut_ports 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL"} {
      continue
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $cut_layer} {
        continue
      }
      set rect [lmap value [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] { format %.3f [expr {$value / double($dbu)}] }]
      if {![rect_in_band $rect]} {
        continue
      }
      set owner ""
      foreach entry $pin_layer_rects {
        lassign $entry name pin_rect
        if {[rects_touch $rect $pin_rect]} {
          set owner $name
          break
        }
      }
      if {$owner ne ""} {
        dict lappend joined $owner [list V5 $rect]
        incr cut_ports
      } else {
        lappend cut_obstructions "        RECT  [join $rect { }] ;"
      }
    }
  }
}
set cut_obstructions [lsort -unique $cut_obstructions]
puts "abstract: V5 cuts within the edge band, $cut_ports on pins and [llength $cut_obstructions] obstructions"

# second pass: write the abstract
set kept {}
set pin ""
set in_port 0
set in_obstruction 0
set dropping 0
set layer ""
set pieces 0
set index 0
foreach line $lines {
  set skip 0
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    set in_port 1
  } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
    set in_port 0
    if {[dict exists $joined $pin]} {
      foreach shape [dict get $joined $pin] {
        lassign $shape shape_layer box
        lappend kept "      LAYER $shape_layer ;"
        lappend kept "        RECT  [join $box { }] ;"
      }
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$in_obstruction && $layer eq $bus_layer}]
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [dict exists $moved $index]} {
    set skip 1
  } elseif {$in_port && $pin in {VDD VSS} && $layer eq $bus_layer
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach piece [strap_pieces $pin [list $x0 $y0 $x1 $y1]] {
      lappend kept "${indent}RECT  [join [lmap v $piece {format %.3f $v}] { }] ;"
      incr pieces
    }
    set skip 1
  }
  if {!$skip && !$dropping} {
    lappend kept $line
  }
  incr index
}
puts "abstract: supply straps written as $pieces pieces"
if {[llength $cut_obstructions]} {
  set obstruction_start [lsearch -regexp $kept {^\s*OBS\s*$}]
  if {$obstruction_start < 0} {
    error "the abstract has no OBS section for the V5 cuts"
  }
  set kept [linsert $kept [expr {$obstruction_start + 1}] "      LAYER V5 ;" {*}$cut_obstructions]
}
set lef [open $build/$block.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
