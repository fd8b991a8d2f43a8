source [file join [file dirname [info script]] common.tcl]
source $flow_dir/flow_checks.tcl

set ::clock_tree_built 1
load_stage $env(GRT_ODB)
set_parasitics
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The guides are not kept in the database, so the routes are made again from the
# repaired placement.
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $routing_adjustment
global_route

# DETAILED ROUTE
# A route that does not converge stops at the time limit with its violations left.
detailed_route \
  -output_drc $stage_dir/route_drc.rpt \
  -droute_time_limit $route_time_limit \
  -verbose 1

# ANTENNAS
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $stage_dir/route_drc.rpt -droute_time_limit $route_time_limit
}
global_connect

save_stage 5_2_route
