source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/top_lib.tcl

load_top_stage route 1 {slow fast}
set_layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the routes as the routing stage extracted them
# The file is read rather than the routes extracted again, because extraction drops the router's patches,
# which the incremental route would not put back on the nets that it leaves alone.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
# the port budgets' reference register is chosen again on the extracted routes
read_constraints
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# repair cells left without loads
# Earlier placements moved the loads of a few rebuffering inverters to other drivers, so those inverters drive
# nothing and their inputs still run to them (one such wire of 340 um broke the slew limit).
set db_block [ord::get_db_block]
set unloaded {}
while 1 {
  set found {}
  foreach inst [$db_block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] != 1} {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    lappend unloaded [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      # bus nets are held against repair, and stay held once the dead load is off them
      set held_net [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net setDoNotTouch $held_net
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "[llength $unloaded] unloaded repair cells removed: [lsort $unloaded]"

# out_ready has a window of about 85 ps at the slow corner between the partition's setup and hold, so the hold
# buffers of the earlier stages come out of its paths and the repair below puts back what the routes need
# Earlier hold repair can also size the port's input buffer into a delay cell (an HB2xp67 on all eight ports in the
# first build with the partition routed from M2 up), which is sized back to a plain buffer.
set ready_buffers {}
set ready_resized {}
foreach port [get_ports out_ready*] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  while {[llength [set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend ready_buffers [$inst getName]
    } elseif {[regsub {^HB[0-9]+xp67} $master BUFx2 buffer]} {
      set held_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $buffer]
      $inst setDoNotTouch $held_inst
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$pin_net getWire]
        }
      }
      lappend ready_resized $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
}
puts "out_ready: [llength $ready_resized] port buffers sized back from delay cells"
puts "out_ready: [llength $ready_buffers] hold buffers taken out"
if {[llength $ready_buffers] > 0} {
  remove_buffers [get_cells $ready_buffers]
}
# repairs on the routed database; cells that stay are held so that only new and resized cells move
# Hold repair here mends only the ends that miss the margin: its padding of ends that meet hold narrowly takes no
# account of setup, and at the first frozen outline it put two hold buffers (70 ps) on each out_ready input,
# whose setup slack had been 16 ps.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# a buffer sized back can be wider than the delay cell that it replaces
foreach inst $ready_resized {
  $inst setPlacementStatus PLACED
}

# the output-valid reset chains' root drives eight chain heads with 37 fF, at 118 ps of slew at SS, and flat timing
# left out_valid[3] 0.4 ps short through it; a stronger root is placed in its stead and its nets are routed again
set reset_chain_root_buffer BUFx12f_ASAP7_75t_L
set chain_root [$db_block findInst reset_chain_root]
$chain_root setDoNotTouch 0
$chain_root swapMaster [[ord::get_db] findMaster $reset_chain_root_buffer]
$chain_root setDoNotTouch 1
$chain_root setPlacementStatus PLACED
foreach iterm [$chain_root getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells

# out_ready goes from its input buffer straight into a partition, and its window is narrow: about 57 ps of setup
# at SS. Sign-off reads these ports' hold at FF lower than this session does: by 13 ps in top-signoff-3 and by
# 16 ps in top-signoff-4 (out_ready[4] at -1.1 ps there). This session times the routes as the routing stage
# extracted them, which the ECO's own routes change (out_ready[4] read +7.9 ps on the final extraction of
# top-route-4), and sign-off's extraction puts the partitions' clock pins later still (u_egress_4/clk at 178.4
# ps against 170.8 ps at FF, the difference along the clock trunk). Each port's hold is therefore held to a
# budget tightened by a margin of 28 ps: first an HB1xp67 at its partition pin (about 15 ps at FF and 35 at
# SS), then a BUFx2 if the port still misses, kept only while setup at SS keeps 10 ps. Hold repair itself chose
# two HB1xp67 or an HB2xp67 (60 ps at SS) there, which broke setup.
set ready_hold_margin 28
set ready_delay_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set ready_setup_floor 10
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$ready_hold_margin}] [get_ports out_ready*]
set ready_cells 0
set ready_dropped 0
proc ready_slack {pin delay} {
  get_property [find_timing_paths -path_delay $delay -through $pin] slack
}
proc destroy_wires_of {cell} {
  foreach iterm [[[ord::get_db_block] findInst [get_full_name $cell]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach pin [get_pins u_egress_*/out_ready] {
  foreach delay_cell $ready_delay_cells {
    if {[ready_slack $pin min] >= $eco_hold_margin} {
      break
    }
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ready_hold -net_name ready_hold_net]
    if {[ready_slack $pin max] < $ready_setup_floor && $delay_cell ne [lindex $ready_delay_cells 0]} {
      # too slow at SS: the cell goes again, and the port keeps what it had
      if {[llength [get_cells [get_full_name $cell]]] != 1} {
        error "out_ready: the delay cell just inserted at [get_full_name $pin] is not found"
      }
      remove_buffers [get_cells [get_full_name $cell]]
      incr ready_dropped
      break
    }
    set_dont_touch $cell
    destroy_wires_of $cell
    incr ready_cells
  }
}
puts "out_ready: $ready_dropped delay cells taken out again for setup"
puts "out_ready: $ready_cells delay cells inserted"
read_constraints

repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent \
  -warn_on_max_buffer_count

# scan shift, whose chain heads take scan_in with the same zero hold budget as the functional inputs, while
# the functional mode leaves scan_in false; the first mode set drops the functional constraints
set_mode shift
set ::env(SIGNOFF_MODE) shift
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent \
  -warn_on_max_buffer_count

detailed_placement
clear_channels
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
if {[check_antennas -report_file $build/eco_antenna.rpt] > 0} {
  error "antenna violations after the ECO's routes, see $build/eco_antenna.rpt"
}

# the functional mode's figures are reported by the fill stage, which loads this database afresh
save_stage eco
report_worst_slack -min
