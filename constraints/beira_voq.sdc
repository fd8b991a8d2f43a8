# MODE
# Sign-off names the mode. Synthesis and the layout flow time the functional mode
# unless BEIRA_MODE names another.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BEIRA_MODE)]} {
  set mode $::env(BEIRA_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# CORE CLOCK
if {$mode eq "func"} {
  set clk_period 889   ;# ps and fF throughout, as in the ASAP7 libraries
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# AXI CLOCK
# clk_axi starts at the test multiplexer of the divider, which selects the toggle flop
# in func and clk itself in shift. It is defined there, after the flop, because a clock
# on the divider flop's own output stops the tree builder.
set axi_root [get_pins -of_objects [get_cells u_clock_div/u_test_mux] -filter "direction == output"]
if {$mode eq "func"} {
  set axi_divide 2
} else {
  set axi_divide 1
}
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by $axi_divide $axi_root

# The AXI port is timed at its own clock pin, which forwards clk_axi through u_forward.
create_generated_clock -name s_axi_aclk -source $axi_root -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# Case analysis fixes the test multiplexer and the scan muxes for each mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their own delays get twice the cells' derate.
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {
  set ingress_in 356
  set ingress_ready 400
  set egress_out 400
  set credit_in 356
  set credit_out 356
  set axi_in 900
  set axi_out 900
  set test_in 356
  set test_out 356
} else {
  set ingress_in 4000
  set ingress_ready 4000
  set egress_out 4000
  set credit_in 4000
  set credit_out 4000
  set axi_in 4000
  set axi_out 4000
  set test_in 4000
  set test_out 4000
}

# INGRESS
set ingress_inputs [get_ports {in_valid in_sop in_eop in_data[*] in_empty[*] in_voq[*]}]
set_input_delay {*}$core -max $ingress_in $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $ingress_ready [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# EGRESS
set egress_outputs [get_ports {eg_valid eg_first eg_last eg_voq[*] eg_desc[*] eg_data[*]}]
set_output_delay {*}$core -max $egress_out $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# REQUEST AND GRANT
set credit_inputs [get_ports {req_ready gnt_valid gnt_voq[*]}]
set credit_outputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -max $credit_in $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs
set_output_delay {*}$core -max $credit_out $credit_outputs
set_output_delay {*}$core -min 0 $credit_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock s_axi_aclk -max $axi_in $axi_inputs
set_input_delay -clock s_axi_aclk -min 0 $axi_inputs
set_output_delay -clock s_axi_aclk -max $axi_out $axi_outputs
set_output_delay -clock s_axi_aclk -min 0 $axi_outputs

# SCAN
# In the functional mode the scan ports carry no data, and they keep the shift
# budget of 40% of the period so that every endpoint stays timed.
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $test_in $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_out $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# FORWARDED CLOCK
# s_axi_aclk leaves as a clock, so the timer sees it as data from clk_axi. Its rising
# edge is held to the AXI output budget against the rising edge of clk_axi, and its
# falling edge against the falling edge, because the clock toggles on both.
set forwarded [get_ports s_axi_aclk]
set_output_delay -clock clk_axi -rise -max $axi_out $forwarded
set_output_delay -clock clk_axi -rise -min 0 $forwarded
set_output_delay -clock clk_axi -clock_fall -fall -max $axi_out -add_delay $forwarded
set_output_delay -clock clk_axi -clock_fall -fall -min 0 -add_delay $forwarded

# RESETS
# rst_n and s_axi_aresetn are asynchronous and reach only the first stage of their
# synchronizers. The input delay of zero only gives the timer a start, and the wire to
# that stage is bounded to one core period in place of a setup check. Hold is not
# checked because the second stage filters a late or early edge.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
