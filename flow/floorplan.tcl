source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_swap.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_sdc $env(SDC_FILE)
set block [ord::get_db_block]

# OUTLINE
# At RTL freeze the core was sized to hold the macros and the cells at the starting
# utilization, each flop counted at the area of its scan twin, in a rectangle of the
# given aspect. That outline is kept, so the sizing now only reports what it would give.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_flops [scan_flops $block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst $chain_flops {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set cell_area [expr {$cell_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sized_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width / $core_aspect / $row_height) * $row_height}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {abs(fmod($core_width / $site_width + 0.5, 1.0) - 0.5) > 1e-6 || abs(fmod($core_height / $row_height + 0.5, 1.0) - 0.5) > 1e-6} {
  error "the frozen core $core_width x $core_height um is off the site grid"
}
puts [format "outline: cells %.0f um2 (after the scan swap), macros %.0f um2, core %.3f x %.3f um as frozen (sizing gives %.3f x %.3f), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $sized_width $sized_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The core is inset from the die's edges, so that rails and straps end short of them.
# Only the M9 straps then become supply pins, and the outer rails keep their vias. The
# macro rows are flush with the core's north and south edges.
set die_width [expr {$core_width + 2 * $core_inset_x}]
set die_height [expr {$core_height + 2 * $core_inset_y}]
set core_west $core_inset_x
set core_south $core_inset_y
set core_north [expr {$core_inset_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_south [expr {$core_west + $core_width}] $core_north]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
puts "scan: [swap_scan_flops $block] flops swapped"

# MACROS
source $flow_dir/macros.tcl

# TAPS
# Rows in the gaps between macro backs are dropped.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4

# PINS
source $flow_dir/pins.tcl

# POWER GRID
source $flow_dir/power_grid.tcl

# CHECKS
source $flow_dir/flow_checks.tcl
check_macros
check_supplies
report_design_area

save_stage 2_floorplan
