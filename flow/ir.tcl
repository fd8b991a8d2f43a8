source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $env(IR_ODB)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform's values, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# MACRO POWER
# The fakeram views carry no useful power, so each macro draws the figure of the limits.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
  }
}
report_power

# DROP
# Each rail is fed over the supply pins, the M9 straps, as sign-off feeds a block.
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set faults 0
foreach net {VDD VSS} {
  set voltages $stage_dir/ir_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

  # The worst instance pin, from the voltage file
  set handle [open $voltages]
  gets $handle
  set worst ""
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {![string is double -strict $voltage]} {
      error "ir: unreadable line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $ir_supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    incr pins
  }
  close $handle
  if {$pins == 0} {
    error "ir: no pin in $voltages"
  }
  lassign $worst drop inst x y
  set percent [expr {100.0 * $drop / $ir_supply}]
  set verdict ok
  if {$percent > $ir_drop_limit} {
    set verdict FAIL
    incr faults
  }
  puts [format "ir %s: %.2f%% (%.1f mV) at %s (%s, %s) over %d pins, limit %.1f%%: %s" \
    $net $percent [expr {1000 * $drop}] $inst $x $y $pins $ir_drop_limit $verdict]
}
if {$faults} {
  error "ir: $faults rails over the limit"
}
