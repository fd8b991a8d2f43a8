source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $env(SPREAD_ODB)
set_parasitics
set_propagated_clock [all_clocks]

proc dump_endpoints {view} {
  set table [open $::stage_dir/estimate_$view.tsv w]
  puts $table [join {check slack_ps endpoint} \t]
  foreach {side corner} {max slow min fast} {
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
      puts $table [join [list $side [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]] \t]
    }
  }
  puts $table end
  close $table
  puts "estimate spread: $view written"
}

# PLACEMENT ESTIMATE
estimate_parasitics -placement
dump_endpoints placement

# GLOBAL ROUTES
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
dump_endpoints global_route

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
dump_endpoints extraction
