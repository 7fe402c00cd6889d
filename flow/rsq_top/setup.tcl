# outline
set column_width 80.0
set spine_height 56.0
set channel_width 10.0
set edge_strip 5.0
set east_margin 2.0
set site_width 0.054
set row_height 0.27

# partitions
set partition_master rsq_egress
set partition_pattern {u_egress_([0-7])}
set partition_halo 2.0

# pins
set pin_depth 0.5
set west_pin_layer M4
set edge_pin_layer M5
set control_band 12.0
# the west pins keep this far from the die's corners, so that their wires stay inside the die
set pin_margin 1.0

# tracks kept free over the partitions for the top's buses
set bus_layer M6
set bus_track_share 3

# taps and routing
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# west column: strips along its east edge for the far buses' crossbar registers
set crossbar_width 8.0

# placement
set place_density 0.6
set max_wire_length 250
# column corners at the spine's mouth: size in um and cell density in percent
set corner_width 20.0
set corner_height 30.0
set corner_density 45

# bus repeaters
# ps from the crossbar register's clock to the partition pin that the budget leaves the top
set bus_share 600
set bus_repeater BUFx4f_ASAP7_75t_L
# half height of the band along the spine's middle that is kept for the clock trunk
set clock_lane 3.0
set reset_repeater BUFx12f_ASAP7_75t_L
set reset_inverter INVx8_ASAP7_75t_L
set reset_root_buffer BUFx4f_ASAP7_75t_L
set reset_step 150
set reset_layers M6-M7

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_gate_master ICGx5_ASAP7_75t_L
# um between trunk buffers
set clock_trunk_step 80
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30
# ps within which the top's registers meet the partitions' latency, and the delay stages allowed for it
set clock_balance_tolerance 10
# ps that one delay stage adds at the slow corner
set clock_stage_delay 17
set clock_max_delay_stages 16

# timing repair
set setup_margin 10
set hold_margin 5
# Every input port needs about 55 ps of hold delay, because its budget counts from the mean clock arrival
# with 5% derates on both sides and no common path, so hold repair is capped by count well above that need
# and the area that it adds is reported against the 7% target.
set hold_buffer_percent 15
# The kit's delay cells, which the layout otherwise leaves out with all its small cells, give hold repair
# several times the delay per area of a buffer.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set route_adjustment 0.25
# two gcells of the global router
set route_edge_margin 1.2
# global routes read hold about 7 ps better than the extracted detailed routes; the rest is left to the ECO
set routing_hold_margin 5
# hold margin of the ECO on the extracted routes
set eco_hold_margin 2
# M1 holds only the cells' pins, as in the partition
set route_bottom_layer M2
set route_top_layer M7

# finishing
# the placer fills each gap with fillers of the threshold voltage beside it, so every voltage needs its own
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
