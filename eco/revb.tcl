source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/flow_checks.tcl
set eco_dir [file dirname [info script]]

set ::clock_tree_built 1
load_stage $env(REVA_ODB)
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set revb_rounds 3
# Revision B's request and grant budgets are 89 ps tighter than revision A's, and its
# first repair left req_ready within a few ps of zero by this extraction, so its setup
# is repaired to a margin.
set revb_setup_margin 20.0
# Hold is repaired only below this slack, so that revision A's hold cells, which the
# ECO stage left at its 10 ps margin, are not reworked for a picosecond of extraction.
set revb_hold_floor 5.0

# CELL STATE
# Master, place and connections of each standard cell, taps, fill and decaps aside
proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![standard_cell $inst]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $state
}

# Names of the cells that are new or differ from an earlier state
proc changed_cells {before after} {
  set changed {}
  dict for {name now} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Nets of the changed and removed cells, before and after, whose wires must go
proc touched_nets {before after} {
  set nets {}
  foreach name [changed_cells $before $after] {
    set states [list [dict get $after $name]]
    if {[dict exists $before $name]} {
      lappend states [dict get $before $name]
    }
    foreach state $states {
      foreach {pin net} [lindex $state 4] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Changes against revision A by kind. A cell that is resized or swapped and also
# moved counts once, under its new master.
proc report_changes {reference state} {
  set counts {added 0 removed 0 resized 0 vt_swapped 0 moved 0}
  dict for {name now} $state {
    if {![dict exists $reference $name]} {
      dict incr counts added
      continue
    }
    set was [dict get $reference $name]
    set old_master [lindex $was 0]
    set new_master [lindex $now 0]
    if {$old_master ne $new_master} {
      regsub {_[A-Z]+$} $old_master {} old_base
      regsub {_[A-Z]+$} $new_master {} new_base
      dict incr counts [expr {$old_base eq $new_base ? "vt_swapped" : "resized"}]
    } elseif {[lrange $was 1 3] ne [lrange $now 1 3]} {
      dict incr counts moved
    }
  }
  dict for {name was} $reference {
    if {![dict exists $state $name]} {
      dict incr counts removed
    }
  }
  set changed [expr {[dict get $counts added] + [dict get $counts resized] \
    + [dict get $counts vt_swapped] + [dict get $counts moved]}]
  puts [format "changes against revision A: %d of %d cells (%.2f%%), added %d, resized %d, Vt-swapped %d, moved %d, removed %d" \
    $changed [dict size $reference] [expr {100.0 * $changed / [dict size $reference]}] \
    [dict get $counts added] [dict get $counts resized] [dict get $counts vt_swapped] \
    [dict get $counts moved] [dict get $counts removed]]
}

# Unchanged cells are locked while the legalizer runs, so that only new, resized and
# moved cells find new sites.
proc legalize {names} {
  set free {}
  foreach name $names {
    dict set free $name 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "wires removed from $count nets"
}

proc route_changes {} {
  global_route -end_incremental
  global_connect
  detailed_route \
    -output_drc $::stage_dir/revb_drc.rpt \
    -droute_time_limit $::route_time_limit \
    -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::stage_dir/revb_drc.rpt -droute_time_limit $::route_time_limit
  }
  global_connect
  check_placement -verbose
}

# Worst setup slack at the slow corner and hold slack at the fast one of each
# port group
proc report_port_slacks {} {
  set groups {
    in_valid      {in in_valid}
    in_data       {in {in_sop in_eop in_empty[*] in_voq[*] in_data[*]}}
    in_ready      {out in_ready}
    eg            {out eg_*}
    req_ready     {in req_ready}
    gnt           {in gnt_*}
    req_out       {out {req_valid req_data[*]}}
    s_axi_in      {in s_axi_*}
    s_axi_out     {out s_axi_*}
  }
  foreach {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports $patterns -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set slacks {}
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths $side $ports -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    }
    puts [format "port %-10s setup slow %7s  hold fast %7s" $group {*}$slacks]
  }
}

set reference [cell_state]
puts "revision A: [dict size $reference] standard cells"

# PINS
# The request and grant pins move, their port buffers follow them to the top row, and
# their nets are routed again.
remove_fillers
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $routing_adjustment
global_route -start_incremental
set before $reference
source $eco_dir/revb_pins.tcl

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set port_buffers {}
foreach name $moved_pins {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "pins: $name drives or loads [llength $iterms] cells, not one port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x [expr {[[$block getCoreArea] yMax] - $row_height}]
  lappend port_buffers [$buffer getName]
}
legalize $port_buffers
set after [cell_state]
destroy_wires [concat [touched_nets $before $after] $moved_pins]
route_changes
report_changes $reference $after
save_stage 7_1_pins

# REPAIR ROUNDS
# Each round times the extracted wires. Slew and load are repaired where a limit is
# broken, setup inside its margin and hold below its floor. Only the changed cells
# move, and only their nets are routed again.
for {set round 1} {$round <= $revb_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "timing before repair round $round:"
  report_corner_slacks
  report_port_slacks
  puts "limits before repair round $round: $slew_misses slew, $cap_misses capacitance"
  set setup_short [expr {[sta::worst_slack -max] < $revb_setup_margin}]
  set hold_short [expr {[sta::worst_slack -min] < $revb_hold_floor}]
  if {$slew_misses == 0 && $cap_misses == 0 && !$setup_short && !$hold_short} {
    break
  }

  set before [cell_state]
  global_route -start_incremental
  if {$slew_misses > 0 || $cap_misses > 0} {
    unset_case_analysis [get_ports $scan_en_port]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports $scan_en_port]
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $revb_setup_margin
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set after [cell_state]
  legalize [changed_cells $before $after]
  set after [cell_state]
  destroy_wires [touched_nets $before $after]
  route_changes
  report_changes $reference $after
  save_stage 7_2_repair
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints
report_design_area
report_cell_count
report_changes $reference [cell_state]

# The database and the DEF are written before extraction, which drops the router's
# patches.
save_stage 7_final

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing after the ECO:"
report_corner_slacks
report_port_slacks
report_clock_latency -clock {clk clk_axi}
report_clock_skew -clock {clk clk_axi}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
