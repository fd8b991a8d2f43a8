source [file join [file dirname [info script]] common.tcl]
source $flow_dir/port_cells.tcl

load_stage $env(PORT_NETS_ODB)

# PORT NETS
# The placement flow's report of the longest net between a signal pin and a cell on
# it, held to its limit. The report only prints, so its line is caught and read.
set limit [expr {[info exists env(PORT_NET_LIMIT)] ? $env(PORT_NET_LIMIT) : 10.0}]
set report {}
rename puts print_line
proc puts {args} {
  lappend ::report [lindex $args end]
  print_line {*}$args
}
report_port_nets $limit
rename puts {}
rename print_line puts

if {![regexp {^port nets: longest ([0-9.]+) um at (\S+), ([0-9]+) over} [lindex $report end] -> longest port over]} {
  puts "port nets FAIL: report not understood: [lindex $report end]"
  exit 1
}
if {$over > 0} {
  puts "port nets FAIL: $over ports have a cell farther than $limit um from the pin, longest $longest um at $port"
  exit 1
}
puts "port nets PASS: longest $longest um at $port, limit $limit um"
