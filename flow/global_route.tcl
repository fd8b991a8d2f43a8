source [file join [file dirname [info script]] common.tcl]
source $flow_dir/channels.tcl
source $flow_dir/flow_checks.tcl
source $flow_dir/port_cells.tcl

# HOLD BY ENDPOINT CLASS
# Flop inputs are repaired to their own margin first. They are then taken out of the
# hold checks while the macro inputs and output ports are repaired to the route
# margin, and put back.
proc repair_hold_by_class {} {
  set flop_inputs [all_registers -edge_triggered -data_pins]
  if {![llength $flop_inputs]} {
    error "global route: no flop inputs found"
  }
  repair_timing -hold -hold_margin $::flop_hold_margin
  set_false_path -hold -to $flop_inputs
  repair_timing -hold -hold_margin $::route_hold_margin
  unset_path_exceptions -hold -to $flop_inputs
}

set ::clock_tree_built 1
load_stage $env(CTS_ODB)
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that it leaves, and the
# congestion report is left for the map.
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
puts "timing at global route:"
report_corner_slacks

# TIMING REPAIR
# Wires now have their layers, so setup and hold are repaired once more and the
# routes of the cells that changed are updated.
global_route -start_incremental
unset_case_analysis [get_ports $scan_en_port]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_by_class

# SHIFT MODE
# In shift the test multiplexer passes clk from the root net, so clk_axi runs far
# ahead of the clk tree and its paths into clk need hold cells that the functional
# mode does not show. Hold is repaired under the shift constraints, which are then
# replaced by the functional ones again.
set ::env(BEIRA_MODE) shift
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "shift mode at global route:"
report_corner_slacks
repair_hold_by_class
unset ::env(BEIRA_MODE)
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

claim_channel_buffers
place_port_cells
detailed_placement
global_route -end_incremental

# Legalization can carry a repeater away from the wire that it drives, and the channel
# fences move the most, so slew and setup are repaired again until setup is met with
# few slew misses left. Each round times the new global routes, since after
# legalization the timer falls back to placement estimates, which took a weak driver
# on a detoured macro net for a short one. Setup repair here keeps the hold cells and
# leaves the clock tree alone, and scan_en is freed while the repair runs.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  puts "timing before repair round $round at global route:"
  report_corner_slacks
  set slew_misses [sta::max_slew_violation_count]
  puts "slew misses before repair round $round: $slew_misses"
  if {$slew_misses <= $route_slew_misses && [sta::worst_slack -max] >= 0} {
    break
  }
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_en_port]
  repair_design -slew_margin $route_slew_margin
  set_case_analysis 0 [get_ports $scan_en_port]
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -skip_last_gasp
  claim_channel_buffers
  place_port_cells
  detailed_placement
  global_route -end_incremental
}
global_connect
check_placement -verbose

# ANTENNAS
# The kit has no diode cell, so only bridges can cure a violation.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_count
puts "timing after repair at global route:"
report_corner_slacks
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_port_nets

# Detailed routing starts only from a design that nearly meets timing.
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $route_least_slack} {
  error [format "global route: setup slack %.1f ps is under %.1f, detailed routing is not started" \
    $setup_wns $route_least_slack]
}

save_stage 5_1_grt
