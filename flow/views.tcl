source [file join [file dirname [info script]] common.tcl]

set corner $env(VIEW_CORNER)
set mode $env(BEIRA_MODE)
set view $stage_dir/$env(DESIGN_TOP)

set ::clock_tree_built 1
read_db $env(VIEW_ODB)

# PARASITICS
# Read back, so that the model is timed on the SPEF as handed off. The shift
# constraints are written on the SS SPEF of the functional session.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${view}_$corner.spef
}
read_spef ${view}_$corner.spef

# CONSTRAINTS
# Read after the extraction, so that the budgets take their reference register
# from the extracted tree. The models are timed without the port drivers, so that
# no driver on the clock port is counted into their arcs. set_driving_cell is held
# back while the constraints are read, also in the files that they source.
set held_drivers {}
set driver_command [namespace origin set_driving_cell]
rename $driver_command ::real_set_driving_cell
proc $driver_command {args} {
  lappend ::held_drivers $args
}
if {$driver_command ne "::set_driving_cell"} {
  catch {rename ::set_driving_cell {}}
  interp alias {} ::set_driving_cell {} $driver_command
}
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
rename $driver_command {}
rename ::real_set_driving_cell $driver_command
puts "view $corner $mode drivers held back: [llength $held_drivers]"

# PIN ORDER
# Signal pins by edge, each edge from its low end (south or west) up. The
# supply pins lie over the die on the top layer and are left out.
proc write_pin_order {file_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] == 0} {
      error "views: pin $name has no shape"
    }
    set box [lindex $boxes 0]
    set x [expr {[$box xMin] / 2.0 + [$box xMax] / 2.0}]
    set y [expr {[$box yMin] / 2.0 + [$box yMax] / 2.0}]
    set gaps [list \
      west  [expr {[$box xMin] - [$die xMin]}] \
      east  [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMax]}]]
    set edge west
    dict for {side gap} $gaps {
      if {$gap < [dict get $gaps $edge]} {
        set edge $side
      }
    }
    if {[dict get $gaps $edge] > $dbu} {
      error "views: pin $name lies [expr {[dict get $gaps $edge] / double($dbu)}] um inside the $edge edge"
    }
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $name [string tolower [$bterm getIoType]] $edge \
      [[$box getTechLayer] getName] [expr {$position / $dbu}]]
  }
  set channel [open $file_name w]
  puts $channel [format "%-18s %-9s %-6s %-6s %s" pin direction edge layer position_um]
  foreach edge {west north east south} {
    set on_edge [lsearch -all -inline -index 2 -exact $rows $edge]
    foreach row [lsort -real -index 4 $on_edge] {
      lassign $row name direction side layer position
      puts $channel [format "%-18s %-9s %-6s %-6s %.3f" $name $direction $side $layer $position]
    }
  }
  close $channel
  return [llength $rows]
}

# TIMING MODEL
if {$mode eq "func"} {
  write_timing_model -library_name $env(DESIGN_TOP)_$corner -cell_name $env(DESIGN_TOP) ${view}_$corner.lib
}

# ABSTRACT, PIN ORDER AND CONSTRAINTS
# The port drivers go back in before the constraints are written, because the
# block was closed with them and its input hold reads a miss without.
if {$corner eq "ss"} {
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
    puts "view pins [write_pin_order $view.pins]"
  }
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  write_sdc ${view}_$mode.sdc
  puts "view $corner $mode constraints, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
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

if {$mode eq "func"} {
  set figures [model_figures ${view}_$corner.lib]
  puts "view $corner [join [lmap {name value} $figures {format "%s %.1f" $name $value}] {, }]"
}

# CORNER CHECK
# With both corners in one session the fast model took the slow minimum period
# (871.6 ps for 498.5), so every figure of the fast model must be below the slow one's.
if {$mode eq "func" && [info exists env(VIEW_SLOW_LIB)]} {
  set slow [model_figures $env(VIEW_SLOW_LIB)]
  dict for {name value} $figures {
    if {$value >= [dict get $slow $name]} {
      error "view $corner: $name $value is not below [dict get $slow $name] of $env(VIEW_SLOW_LIB)"
    }
  }
}
