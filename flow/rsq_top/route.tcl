source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/top_lib.tcl

load_top_stage clock 1 {slow fast}
set_layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routes, with the bus layer's holdback outside the partitions only, as in the trial route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $bus_layer 0
foreach region [open_areas $route_edge_margin] {
  set_global_routing_region_adjustment $region -layer $bus_layer -adjustment $route_adjustment
}
file delete $build/route_congestion.rpt
global_route -allow_congestion -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt -verbose

# repair on the global routes, which then follow the moved cells
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routing_hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
clear_channels
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
check_placement -verbose

# detailed routes on M2 to M7, M8 and M9 being the grid's and M1 holding only pins
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# the kit has no diode cell, so antennas are mended with bridges on higher metal
if {[check_antennas -report_file $build/route_antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  if {[check_antennas -report_file $build/route_antenna.rpt] > 0} {
    error "antenna violations left after repair, see $build/route_antenna.rpt"
  }
}

save_stage route
report_top_stage route extracted
report_bus_arrivals $build/route_bus_arrivals.rpt
write_spef $build/route.spef
