proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc microns_text {value} {
  format %.3f $value
}

# EDGES
set ingress_pins [port_names {in_valid in_ready in_sop in_eop in_empty[*] in_voq[*] in_data[*]}]
set egress_pins  [port_names {eg_valid eg_first eg_last eg_voq[*] eg_desc[*] eg_data[*]}]
set credit_pins  [port_names {req_valid req_ready req_data[*] gnt_valid gnt_voq[*]}]
set south_pins   [port_names {clk rst_n scan_mode scan_en scan_in[*] scan_out[*] s_axi_*}]

set all_pins [port_names *]
set placed_pins [concat $ingress_pins $egress_pins $credit_pins $south_pins]
if {[llength $all_pins] != [llength $placed_pins]} {
  error "pins: [expr {[llength $all_pins] - [llength $placed_pins]}] ports have no edge"
}

# WEST AND EAST EDGES
# Ingress and egress pins are spread evenly over their edges, so that the skid buffer
# and the egress registers fill the west and east columns rather than a heap at the
# middle of each edge. The data bits are split around the control pins, which then
# sit beside the middle band.
proc spread_pins {names x low high} {
  set count [llength $names]
  set step [expr {($high - $low) / ($count - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$low + $index * $step}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc around_controls {data controls} {
  set half [expr {[llength $data] / 2}]
  concat [lrange $data 0 [expr {$half - 1}]] $controls [lrange $data $half end]
}

set credit_south [expr {$die_height - $credit_pin_span}]
set edge_margin 2.0

set ingress_data [lsort -dictionary [port_names {in_data[*]}]]
set ingress_controls [port_names {in_valid in_ready in_sop in_eop in_empty[*] in_voq[*]}]
spread_pins [around_controls $ingress_data $ingress_controls] 0 \
  $edge_margin [expr {$die_height - $edge_margin}]

set egress_data [lsort -dictionary [port_names {eg_data[*]}]]
set egress_controls [port_names {eg_valid eg_first eg_last eg_voq[*] eg_desc[*]}]
spread_pins [around_controls $egress_data $egress_controls] $die_width \
  $edge_margin [expr {$credit_south - $edge_margin}]

# NORTH-EAST CORNER AND SOUTH WINDOW
# Request and grant sit at the north end of the east edge, and clock, reset, test and
# AXI pins in the window between banks 2 and 3.
set_io_pin_constraint -pin_names $credit_pins \
  -region right:[microns_text $credit_south]-[microns_text $die_height]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[microns_text [expr {$window_west + 1}]]-[microns_text [expr {$window_east - 1}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
