# Macro clock leads of a hand-off view, at one corner.
#
# Reads the view's netlist, its SPEF of the corner and its functional constraints
# (the loading of the flat session of flow/views_timing.tcl), and for each macro
# prints the mean clock arrival at the flops that launch into its inputs, the
# mean at the flops that capture from its outputs, the arrival at its clock pin,
# and the two leads: launch mean less the macro's arrival (the figure that the
# clock-tree stage aims at 110 ps at SS), and capture mean less the macro's
# arrival (what a read path out of the macro gains). Arrivals are the timer's
# late rising arrivals under the constraints' derate, in ps.
#
# Environment: VIEW_DIR, VIEW_CORNER, DESIGN_TOP, LIB_FILES, MACRO_LIB_FILES.
# A macro with no launching or capturing flop, or a clock pin without an
# arrival, stops the run.

set corner $env(VIEW_CORNER)
set view $env(VIEW_DIR)/$env(DESIGN_TOP)

proc picoseconds {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "macro_leads: no arrival at $what"
  }
  return $value
}

proc mean_clock_arrival {clock_pins} {
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [picoseconds [get_property $pin arrival_max_rise] [get_full_name $pin]]}]
  }
  return [expr {$total / [llength $clock_pins]}]
}

# The clock pins of the registers among the given pins' cells (ports are passed over).
proc register_clock_pins {pins} {
  set cells {}
  foreach pin $pins {
    set pin [get_pins -quiet [get_full_name $pin]]
    if {![llength $pin]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set clock_pins {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet $cell/* -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

suppress_msg 1212
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $view.v
link_design $env(DESIGN_TOP)
read_spef ${view}_$corner.spef
read_sdc ${view}_func.sdc
# The timer must have searched before a pin's arrival is asked for.
puts [format "corner %s worst setup %.1f hold %.1f" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set macros [lsort [lmap cell [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  get_full_name $cell
}]]
if {![llength $macros]} {
  error "macro_leads: no macro in $view.v"
}
puts [format "%-6s %-42s %8s %8s %8s %8s %8s %8s %8s" corner macro launchers launch capturers capture \
  clock lead read_gain]
foreach macro $macros {
  set clock [picoseconds [get_property [get_pins $macro/clk] arrival_max_rise] $macro/clk]
  set starts {}
  foreach start [get_fanin -to [get_pins $macro/* -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend starts $start
    }
  }
  set ends [register_clock_pins [get_fanout -from [get_pins $macro/* -filter "direction == output"] \
    -endpoints_only -flat]]
  if {![llength $starts] || ![llength $ends]} {
    error "macro_leads: $macro has [llength $starts] launching and [llength $ends] capturing registers"
  }
  set launch [mean_clock_arrival $starts]
  set capture [mean_clock_arrival $ends]
  puts [format "%-6s %-42s %8d %8.1f %8d %8.1f %8.1f %8.1f %8.1f" $corner $macro [llength $starts] \
    $launch [llength $ends] $capture $clock \
    [expr {$launch - $clock}] [expr {$capture - $clock}]]
}
