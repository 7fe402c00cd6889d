source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/top_lib.tcl

load_top_stage $::env(FINISH_FROM) 1 {slow fast}

# fill every gap in the rows, after routing because the fillers carry no pins but the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# the port budgets' reference register is chosen again once the routes are extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_constraints
report_top_stage final none
report_bus_arrivals $build/final_bus_arrivals.rpt
write_spef $build/final.spef
