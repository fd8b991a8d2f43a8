set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set stage_dir $env(STAGE_DIR)
file mkdir $stage_dir

# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(SDC_FILE)
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The tree runs on M5 to M7, so clock wires are estimated as M5 rather than the
  # platform's average, which is more than twice as resistive.
  set_wire_rc -clock -layer $::clock_layer_low
  set_routing_layers -signal $::signal_layer_low-$::signal_layer_high \
    -clock $::clock_layer_low-$::clock_layer_high
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
  # Taps carry no logic and have no timing view.
  write_verilog -remove_cells {TAPCELL*} $::stage_dir/$name.v
}

# Flattened names keep the hierarchy as escaped dividers, which path queries do not use.
proc inst_name {inst} {
  string map {"\\/" "/"} [$inst getName]
}
