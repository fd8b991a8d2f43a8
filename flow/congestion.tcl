source [file join [file dirname [info script]] common.tcl]

load_stage $env(PLACE_ODB)
set_parasitics

# Global routing of the placed design, for its congestion alone. Nothing is saved.
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high 0.3
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
