add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M3 and M6 straps feed the rails, so that the via stacks cost M4 tracks only under the M6 straps, not at every strap crossing of the spine
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.090 -spacing 2.070 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
# the M8 pairs leave the rows along the north edge 19 um from a VSS strap and those along the south edge 11 um
# from a VDD strap, and the output buffers there dropped most of the top's own cells on VSS (2.65% at the north
# edge in run top-signoff-3), so each edge gets a strap of the far net
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 1.4 -number_of_straps 1 -nets {VDD}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 281.9 -number_of_straps 1 -nets {VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: the top's M7 straps land on their M6 supply pins
define_pdn_grid -macro -cells $partition_master -name partition -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
