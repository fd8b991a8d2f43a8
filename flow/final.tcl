source [file join [file dirname [info script]] common.tcl]
source $flow_dir/flow_checks.tcl

set ::clock_tree_built 1
load_stage $env(ROUTE_ODB)
set_parasitics
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints
report_design_area
report_cell_count

# The database and the DEF are written before extraction, which drops the router's
# patches.
save_stage 6_final

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing after routing:"
report_corner_slacks
report_clock_latency -clock {clk clk_axi}
report_clock_skew -clock {clk clk_axi}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
