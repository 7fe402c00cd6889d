# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_gate_master ICGx5_ASAP7_75t_L
set clock_max_skew 20
set clock_cluster_size 24
set clock_cluster_diameter 30
set macro_root_buffer BUFx16f_ASAP7_75t_L
set macro_delay_buffer BUFx4f_ASAP7_75t_L
set macro_column_buffer BUFx12f_ASAP7_75t_L
set macro_pair_buffer BUFx8_ASAP7_75t_L
# ps by which the macros' clock leads the registers' mean arrival, and the aim within that window
set macro_lead {0 40}
set macro_lead_target 20

# timing repair
# the hold margin covers the few ps by which flat timing of the whole block reads hold worse than the partition alone
set setup_margin 10
set hold_margin 6
set hold_buffer_percent 10
# global routes read hold 4 to 9 ps better than the extracted detailed routes
set routing_hold_margin 11

# routing
# the partition routes on M2 to M6, and M6 keeps only its own two tracks in three
set route_adjustment 0.10
# worst setup slack, in ps, at global routing below which detailed routing is not started
set route_setup_floor -10
# M1 holds only the cells' pins, so every VIA12 lands inside its pin. Routed on M1, the router jogged to vias
# beside the pins' short stubs and filled the notches with M1 patches on one side of the via (V0.M1.AUX.3).
set route_bottom_layer M2
set route_top_layer M6

# finishing
# the placer fills each gap with fillers of the threshold voltage beside it, so every voltage needs its own
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
