source [file join [file dirname [info script]] common.tcl]

set corner $env(VIEW_CORNER)
set view $stage_dir/$env(DESIGN_TOP)_$corner

set ::clock_tree_built 1
read_db $env(FINAL_ODB)

# PARASITICS
# Read back, so that the model is timed on the SPEF as handed off.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

# CONSTRAINTS
# Read after the extraction, so that the budgets take their reference register
# from the extracted tree.
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $env(DESIGN_TOP)_$corner -cell_name $env(DESIGN_TOP) $view.lib

# ABSTRACT AND CONSTRAINTS
# The port drivers go back in before the constraints are written, because the
# block was closed with them and its input hold reads a miss without.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$env(DESIGN_TOP).lef
  read_sdc $env(VIEW_DRIVERS)
  write_sdc $stage_dir/$env(DESIGN_TOP).sdc
}

# MODEL FIGURES
# The first entry of each table, at the smallest slew and load. The late groups of
# the model have no sdf_cond. Clock-to-output is the latest over the outputs.
proc model_figures {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set patterns {
    clock_to_output {timing_type : rising_edge;\s+cell_rise\(\w+\) \{\s+values\("([-0-9.e]+)}
    minimum_period  {timing_type : minimum_period;\s+rise_constraint\(\w+\) \{\s+values\("([-0-9.e]+)}
    clock_insertion {timing_type : max_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([-0-9.e]+)}
  }
  set figures {}
  dict for {name pattern} $patterns {
    set values [lmap {match value} [regexp -all -inline $pattern $text] {set value}]
    if {[llength $values] == 0} {
      error "$lib_file: no $name found"
    }
    dict set figures $name [tcl::mathfunc::max {*}$values]
  }
  return $figures
}

set figures [model_figures $view.lib]
puts "view $corner [join [lmap {name value} $figures {format "%s %.1f" $name $value}] {, }]"

# CORNER CHECK
# With both corners in one session the fast model took the slow minimum period
# (871.6 ps for 498.5), so every figure of the fast model must be below the slow one's.
if {[info exists env(VIEW_SLOW_LIB)]} {
  set slow [model_figures $env(VIEW_SLOW_LIB)]
  dict for {name value} $figures {
    if {$value >= [dict get $slow $name]} {
      error "view $corner: $name $value is not below [dict get $slow $name] of $env(VIEW_SLOW_LIB)"
    }
  }
}
