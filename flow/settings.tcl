# FLOORPLAN
set core_utilization  0.46     ;# cells after the scan swap and macros, over the core
set core_aspect       1.2      ;# width over height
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

# ROUTING
set signal_layer_low  M2
set signal_layer_high M7
set clock_layer_low   M5
set clock_layer_high  M7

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
