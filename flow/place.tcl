source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/channels.tcl
source $flow_dir/flow_checks.tcl
source $flow_dir/port_cells.tcl
source $flow_dir/spares.tcl

load_stage $env(FLOORPLAN_ODB)
set_parasitics
set_dont_use $env(DONT_USE_CELLS)
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
# Before the chains are stitched, so that the spare flops join them
create_spare_clusters $block
buffer_response_ports $block

# SCAN CHAINS
foreach chain [stitch_scan_chains $block] {
  lassign $chain index flops axi
  puts "scan chain $index: $flops flops, $axi on clk_axi"
}
global_connect

# ELECTRICAL REPAIR
# Port buffers, long wires and the scan enable tree. The repair leaves nets under case
# analysis alone, so scan_en is freed while it runs to get its own buffer tree.
unset_case_analysis [get_ports $scan_en_port]
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_en_port]
claim_channel_buffers
place_port_cells

detailed_placement

# Slack before timing repair, which shows what the RTL and the placement give alone
estimate_parasitics -placement
puts "timing before repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end

# TIMING REPAIR
# Weak drivers at the ends of long wires (FIFO muxes into the macro inputs, the wide
# selects) are sized and buffered here, so that the placed timing reads what the
# RTL can reach. Clocks are still ideal.
repair_timing -setup -setup_margin 0
claim_channel_buffers
place_port_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_constraints

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_count
puts "timing after placement:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_port_nets

save_stage 3_place
