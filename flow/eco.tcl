source [file join [file dirname [info script]] common.tcl]
source $flow_dir/flow_checks.tcl

set ::clock_tree_built 1
load_stage $env(ROUTE_ODB)
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing before the ECO:"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Slew and load limits are repaired on the extracted wires. Setup and hold are
# repaired only where that left a miss, since a full pass resizes thousands of cells
# and reroutes their nets. Only the cells that changed move.
global_route -start_incremental
unset_case_analysis [get_ports $scan_en_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports $scan_en_port]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
global_route -end_incremental
global_connect

# ROUTE
detailed_route \
  -output_drc $stage_dir/eco_drc.rpt \
  -droute_time_limit $route_time_limit \
  -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_time_limit $route_time_limit
}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage 5_3_eco

# REPORTS
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_cell_count
puts "timing after the ECO:"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
