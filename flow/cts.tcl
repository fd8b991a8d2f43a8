source [file join [file dirname [info script]] common.tcl]
source $flow_dir/channels.tcl
source $flow_dir/flow_checks.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/port_cells.tcl

load_stage $env(PLACE_ODB)
set_parasitics
set_dont_use $env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS KEPT OUT OF THE TREE
# The macros would get a tree of their own, balanced apart from the flops that drive
# them. The divider is clocked from the root net by the clk pin, so that clk_axi does
# not start at the full clk insertion, and the forwarded clock hangs on the root of
# clk_axi. All are joined again once the trees stand.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend detached [$inst findITerm $macro_clock_pin]
  }
}
set divider_pins {}
foreach {name pin} $divider_root_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "cts: $name/$pin has no net"
  }
  lappend divider_pins $iterm
}
set forward_pin [[$block findInst $forward_buffer] findITerm A]
foreach iterm [concat $detached $divider_pins [list $forward_pin]] {
  $iterm disconnect
}

# TREES
set_cts_config -apply_ndr $clock_ndr
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# DIVIDER AND FORWARDED CLOCK
set clk_root [[$block findBTerm clk] getNet]
foreach iterm $divider_pins {
  $iterm connect $clk_root
}
set axi_root [[[$block findInst u_clock_div/u_test_mux] findITerm Y] getNet]
$forward_pin connect $axi_root

# MACRO CLOCKS
# The macros' clock pins lie at the die's edge, far from the tree's leaves. Each gets
# a chain of repeaters of its own from the ungated clk net that brings its clock
# nearest to the mean latency of the flops that launch into it, less the lead that
# covers its input hold. The chain's first repeater stands by the net's driver, so
# that it loads the tree with little more than its input pin. Nets behind an odd
# count of inverters are passed over, and the best few by a first guess are tried
# with the timer.
estimate_parasitics -placement
set candidates {}
set visited {}
set frontier [list [list $clk_root 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set out_parity [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
      if {$out_parity == 0} {
        set arrival [get_property [get_pins [inst_name $inst]/Y] arrival_max_rise]
        lappend candidates [list $out_net $arrival {*}[$inst getLocation]]
      }
      lappend next [list $out_net $out_parity]
    }
  }
  set frontier $next
}

puts "macro clocks: [llength $candidates] ungated tree nets to choose from"

# A chain of repeaters from a net to one macro clock pin: one by the net's driver, one
# at each step along the way and the last beside the pin. Returns the new instances
# and nets.
proc build_macro_chain {source_net pin tag step_length} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set driver_x 0
  set driver_y 0
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set length [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $::dbu}]
  set count [expr {max(1, int(ceil($length / $step_length)))}]
  set made {}
  set input_net $source_net
  for {set step 0} {$step <= $count} {incr step} {
    # Along y first, then along x
    set walked [expr {$length * $step / $count * $::dbu}]
    set run_y [expr {abs($pin_y - $driver_y)}]
    if {$walked <= $run_y} {
      set x $driver_x
      set y [expr {$driver_y + ($pin_y > $driver_y ? 1 : -1) * $walked}]
    } else {
      set x [expr {$driver_x + ($pin_x > $driver_x ? 1 : -1) * ($walked - $run_y)}]
      set y $pin_y
    }
    set buffer [odb::dbInst_create $block $master macro_clock_${tag}_$step]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    # A net named as an instance reads back from SPEF as that instance's pins.
    set output_net [odb::dbNet_create $block macro_clock_net_${tag}_$step]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    lappend made $buffer $output_net
    set input_net $output_net
  }
  $pin connect $input_net
  return $made
}

proc remove_macro_chain {made pin} {
  $pin disconnect
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# The flops that launch into each macro, whose mean latency sets its target
estimate_parasitics -placement
set launchers {}
foreach iterm $detached {
  set name [inst_name [$iterm getInst]]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set starts {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend starts $start
    }
  }
  if {![llength $starts]} {
    error "cts: no register launches into $name"
  }
  dict set launchers $iterm $starts
}

proc macro_targets {launchers} {
  set targets {}
  dict for {iterm starts} $launchers {
    set latencies {}
    foreach start $starts {
      set latency [get_property $start arrival_max_rise]
      if {[string is double -strict $latency] && abs($latency) < 1e6} {
        lappend latencies $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set targets $iterm [list $mean [expr {$mean - $::macro_clock_lead}]]
  }
  return $targets
}

# The chains load their source nets and so move the flops' latencies too. Each
# macro's target and choice are made again in later passes with all the other
# chains in place.
set chains {}
set sources_used {}
for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
  estimate_parasitics -placement
  set targets [macro_targets $launchers]
  set index 0
  foreach iterm $detached {
    set name [inst_name [$iterm getInst]]
    lassign [dict get $targets $iterm] mean target
    if {[dict exists $chains $iterm]} {
      remove_macro_chain [dict get $chains $iterm] $iterm
    }
    set pin_x [[$iterm getBBox] xCenter]
    set pin_y [[$iterm getBBox] yCenter]
    set sources {}
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set guess [expr {$arrival + $macro_clock_stage_delay + $macro_clock_wire_delay * $length}]
      lappend sources [list [expr {abs($guess - $target)}] $net]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $sources] 0 [expr {$macro_clock_trials - 1}]] {
      set net [lindex $entry 1]
      set made [build_macro_chain $net $iterm trial $macro_clock_step]
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
      remove_macro_chain $made $iterm
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $net]
      }
    }
    set net [lindex $best 1]
    dict set chains $iterm [build_macro_chain $net $iterm $index $macro_clock_step]
    dict set sources_used $iterm $net
    incr index
  }
}

set placements {}
foreach iterm $detached {
  lappend placements [inst_name [$iterm getInst]] {*}[dict get $targets $iterm] [dict get $sources_used $iterm]
}

estimate_parasitics -placement
foreach {name mean target net} $placements {
  set arrival [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
  puts [format "macro clock %-40s launch %6.1f target %6.1f arrival %6.1f from %s" \
    $name $mean $target $arrival [$net getName]]
}

# SCAN ORDER
order_scan_chains $block
write_db $stage_dir/4_1_tree.odb

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "timing after the tree:"
report_corner_slacks

# TIMING REPAIR
# Hold is repaired at both corners with delay cells allowed.
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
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
puts "timing after the tree and repair:"
report_corner_slacks
report_clock_latency -clock {clk clk_axi}
report_clock_skew -clock {clk clk_axi}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_port_nets

save_stage 4_cts
