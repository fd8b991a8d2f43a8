source [file join [file dirname [info script]] common.tcl]

# The tree is judged at the slow corner alone, with the port budgets that follow it
# and the constraints' derates, so insertion is the late arrival under OCV. A routed
# database is timed on its extracted wires, the tree's on estimates.
set ::clock_tree_built 1
load_stage $env(INSERTION_ODB)
set_parasitics
set_propagated_clock [all_clocks]
if {[info exists env(INSERTION_EXTRACTED)]} {
  extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

if {[info exists env(INSERTION_LIMITS)]} {
  set insertion_limits $env(INSERTION_LIMITS)
}

# INSERTION
# The latest rising arrival at any register or macro clock pin
# of the clock, counted from the edge at the clk pin. For clk_axi that takes in the
# divider and the test multiplexer.
set faults 0
foreach {clock limit} $insertion_limits {
  set pins [all_registers -rise_clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "insertion: $clock reaches no register"
  }
  set latest ""
  set total 0.0
  set counted 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "insertion: no arrival of $clock at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr counted
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  lassign $latest worst worst_pin
  set verdict ok
  if {$worst > $limit} {
    set verdict FAIL
    incr faults
  }
  puts [format "insertion %-8s %6.1f ps at %s, mean %.1f over %d pins, limit %.0f: %s" \
    $clock $worst $worst_pin [expr {$total / $counted}] $counted $limit $verdict]
}
if {$faults} {
  error "insertion: $faults clocks over their limit"
}
