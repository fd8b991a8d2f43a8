# FLOORPLAN
set core_utilization  0.46     ;# cells after the scan swap and macros, over the core
set core_aspect       1.2      ;# width over height
# The core of the outline fixed at RTL freeze (die 311.310 x 259.740 um with the insets
# below), which later RTL changes keep
set frozen_core_width  310.878
set frozen_core_height 259.200
set bank_channel      16.0     ;# between the two macros of a bank
set pin_window        20.0     ;# between banks 2 and 3 on the south edge
set macro_back_gap    2.0      ;# between macros that turn their backs to each other
set west_share        0.52     ;# share of the free width that goes to the west column
set macro_halo        1.0      ;# rows kept clear around macros
set tap_distance      25.0
set core_inset_x      0.216    ;# west and east, four sites
set core_inset_y      0.27     ;# north and south, one row

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set credit_pin_span      30.0  ;# north end of the east edge

# POWER GRID
set supply_pin_layer M9
set ir_drop_limit    2.0       ;# percent of the supply on each rail
set ir_supply        0.63      ;# the slow corner's supply
set macro_power_mw   {fakeram7_256x256 3.0 fakeram7_64x256 1.2 fakeram_256x64 0.8 fakeram7_256x32 0.5}

# ROUTING
set signal_layer_low  M2
set signal_layer_high M7
set clock_layer_low   M5
set clock_layer_high  M7
set routing_adjustment 0.3
set route_least_slack -20.0    ;# setup slack at global route below which detailed routing waits
set route_setup_margin 15.0    ;# extraction took 10 to 15 ps of slow setup from the global routes
set route_hold_margin 15.0     ;# macro inputs and ports, which global routes read 7 ps too well
# Global routes read flop inputs within 2 ps of the extraction for nine ends in ten,
# so these are repaired to the ECO margin here, and the ECO mends the rest.
set flop_hold_margin  8.0
set route_slew_misses 10       ;# left to the ECO, which repairs slew on the extraction
set route_slew_margin 30       ;# percent; slow edges into hold cells made them several times slower
set route_repair_rounds 3      ;# of slew and setup repair after legalization
set route_time_limit  2400     ;# seconds of detailed routing before it stops
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_chain_count 16
set scan_en_port     scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
# Flops outside the chains: the divider and the reset synchronizers.
set scan_excluded    {^u_clock_div/ ^u_reset_[a-z]+/}
set lockup_master    DLLx1_ASAP7_75t_L

# PLACEMENT
set port_buffer      BUFx4_ASAP7_75t_L
set place_density    0.62

# SPARE CELLS
# One cluster: the gates of the flow's main flavor, two scan flops like every other
# flop, and the tie cell that holds their inputs low
set spare_cluster {
  tie     TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  flop_0  SDFHx1_ASAP7_75t_L
  flop_1  SDFHx1_ASAP7_75t_L
}
set spare_reach      40.0      ;# um, Manhattan, from any standard cell to a cluster
set spare_bin        4.0       ;# um, the grid on which the logic is sampled
set spare_min_bins   3         ;# bins of logic that a square of the cover grid needs
# Registers of a unit, clusters among them, and their clock
set spare_unit_clusters {
  u_axi_regs/*           6 clk_axi
  u_store/u_request/*    4 clk
  u_ingress/u_framing/*  4 clk
}
set spare_window_ports s_axi_*resp*
set spare_axi_root     u_clock_div/u_test_mux
set response_buffer    BUFx2_ASAP7_75t_L
set response_tie       TIELOx1_ASAP7_75t_L

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers     {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_ndr         full
set clock_max_skew    40.0
set macro_clock_pin   clk
# The fakeram views ask 50 ps of hold at every corner, and a lead set at the slow
# corner shrinks at the fast one (specification, Hold at the macros).
set macro_clock_lead  110.0
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_step  100.0    ;# between repeaters of a macro's clock chain
set macro_clock_stage_delay 25.0  ;# first guess of a chain's delay, its first repeater
set macro_clock_wire_delay 0.45   ;# and each um of its way
set macro_clock_trials 12
set macro_clock_passes 2
set divider_root_pins {u_clock_div/u_toggle CLK u_clock_div/u_test_mux A1}
set forward_buffer    u_clock_div/u_forward
set insertion_limits  {clk 350 clk_axi 420}
set hold_margin       10.0

# ECO ON THE ROUTED DESIGN
set eco_slew_margin  10        ;# percent; extraction here read 5% over sign-off's slew
set eco_cap_margin   10
set eco_setup_margin 0.0     ;# flow 5.4 ps or more below sign-off within 50 ps of the worst (run 21)
set eco_hold_margin  8.0     ;# 99th percentile of the flow's hold optimism within 50 ps of the worst (run 21)
set eco_rounds       3
