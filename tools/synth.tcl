# Inputs from the Makefile
set top       $env(DESIGN_TOP)
set out_dir   $env(SYNTH_DIR)
set sdc_file  $env(SDC_FILE)
set threads   $env(THREADS)

set_thread_count $threads
set_flatten_separator /

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF).
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# Flops and clock gates are LVT only, since they are over a third of the cells and
# SLVT is held to a quarter.
set_dont_use [concat $env(DONT_USE_CELLS) \
  {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}]

# DESIGN
set parameters {}
foreach {name value} $env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $top {*}$parameters $env(RTL_FILES)

# Registers stay as written, so that sign-off's RTL check can pair them by name.
set_register_policy keep
set_keep_registers

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc_file

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -format end
report_checks -path_count 3
report_wns
report_tns
