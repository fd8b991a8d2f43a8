source [file join [file dirname [info script]] common.tcl]
source $flow_dir/flow_checks.tcl

set ::clock_tree_built 1
load_stage $env(ROUTE_ODB)
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# The database is written before each extraction, which drops the router's patches,
# so the last one written is the last routed state.
save_stage 5_3_eco

# ROUNDS
# Each round times the extracted wires and repairs what is outside its margins:
# slew and load first, then setup and hold only where they fall inside their
# margins, since a full pass resizes thousands of cells and reroutes their nets.
# Only the cells that changed move, and only their nets are routed again. Hold
# buffers can break a slew limit, so a second round follows where one is left.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "timing before ECO round $round:"
  report_corner_slacks
  puts "limits before ECO round $round: $slew_misses slew, $cap_misses capacitance"
  report_check_types -max_slew -max_capacitance -violators
  if {$slew_misses == 0 && $cap_misses == 0 && [sta::worst_slack -max] >= $eco_setup_margin
      && [sta::worst_slack -min] >= $eco_hold_margin} {
    break
  }

  global_route -start_incremental
  unset_case_analysis [get_ports $scan_en_port]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports $scan_en_port]
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  global_connect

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
  save_stage 5_3_eco
}

# REPORTS
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_cell_count
puts "timing after the ECO:"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
