set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set stage_dir $env(STAGE_DIR)
file mkdir $stage_dir

# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, each step is timed at the slow and the fast corner. The
# macros have one typical view, which serves both.
if {[info exists env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $env(FAST_LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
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
  # Taps and fillers carry no logic and have no timing view.
  write_verilog -remove_cells {TAPCELL* FILLER*} $::stage_dir/$name.v
}

# Flattened names keep the hierarchy as escaped dividers, which path queries do not use.
proc inst_name {inst} {
  string map {"\\/" "/"} [$inst getName]
}

# Setup and hold at each corner loaded
proc report_corner_slacks {} {
  set corners {{}}
  if {[info exists ::env(FAST_LIB_FILES)]} {
    set corners {slow fast}
  }
  foreach corner $corners {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    puts [format "timing %-4s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack {*}$scope -max] [sta::total_negative_slack {*}$scope -max] \
      [sta::worst_slack {*}$scope -min] [sta::total_negative_slack {*}$scope -min]]
  }
}

# Placed cells by threshold flavor, taps and macros aside, and the spare cells on a
# line of their own
proc report_cell_count {} {
  set flavors {L 0 R 0 SL 0}
  set spares 0
  set spare_area 0.0
  set clusters {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      incr spares
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict set clusters $cluster 1
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  puts [format "spare cells: %d in %d clusters, %.1f um2" $spares [dict size $clusters] $spare_area]
  set placed [tcl::mathop::+ {*}[dict values $flavors]]
  puts [format "cells: %d placed, LVT %d, RVT %d, SLVT %d (%.1f%%)" $placed \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
    [expr {100.0 * [dict get $flavors SL] / $placed}]]
}
