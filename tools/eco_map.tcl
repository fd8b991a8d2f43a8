# Words from the layout script: top module, netlist to write, the logic, then the
# libraries, which hold the spare cells' masters alone
set top [lindex $argv 0]
set out [lindex $argv 1]
set rtl [lindex $argv 2]

foreach lib [lrange $argv 3 end] {
  read_liberty $lib
}
set_port_buffer -none
read_rtl -top $top $rtl

synthesize -effort high -goal area
write_netlist -flat -noattr $out
report_cell_usage -flat
report_design_area
