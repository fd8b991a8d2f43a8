set corner $env(VIEW_CORNER)
set session $env(VIEW_SESSION)
set view $env(VIEW_DIR)/$env(DESIGN_TOP)
set run_dir $env(VIEW_DIR)/run

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  format %.1f $value
}

suppress_msg 1212

# LIBRARIES
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}

# FLAT BLOCK
# The handed-off netlist, SPEF and functional constraints. The reference register
# of the budgets and s_axi_aclk at its pin are read here for the abstract.
if {$session eq "flat"} {
  foreach lib $env(MACRO_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $view.v
  link_design $env(DESIGN_TOP)
  read_spef ${view}_$corner.spef
  read_sdc ${view}_func.sdc

  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read_text ${view}_func.sdc]]]
  if {[llength $pins] != 1} {
    error "views: [llength $pins] reference registers in ${view}_func.sdc, not one"
  }
  regexp {\{([^\}]+)\}} [lindex $pins 0] -> reference_pin

  # The timer must have searched before a pin's arrival is asked for.
  puts [format "flat %s worst setup %.1f hold %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set reference_arrivals [lmap side {min max} { picoseconds [get_property [get_pins $reference_pin] arrival_${side}_rise] }]
  # s_axi_aclk is no endpoint, so its arrival at the pin is read as the launch
  # latency of a path from an AXI input.
  set forwarded_arrivals {}
  foreach side {min max} {
    sta::redirect_string_begin
    report_checks -path_delay $side -from [get_ports s_axi_wvalid] -format full_clock_expanded -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {clock s_axi_aclk \(rise edge\)\s+(\S+)\s+\S+\s+clock network delay \(propagated\)} $report -> latency]} {
      error "views: no launch latency of s_axi_aclk in the $side path from s_axi_wvalid"
    }
    lappend forwarded_arrivals [picoseconds $latency]
  }
  if {"-" in [concat $reference_arrivals $forwarded_arrivals]} {
    error "views: no clock arrival at $reference_pin or s_axi_aclk"
  }
  set channel [open $run_dir/reference_$corner.txt w]
  puts $channel "[list $reference_pin] $reference_arrivals"
  puts $channel "s_axi_aclk $forwarded_arrivals"
  close $channel
  puts "flat $corner arrival $reference_pin $reference_arrivals, s_axi_aclk $forwarded_arrivals"
}

# ABSTRACT
# Every port of the block is a port of a top, by the same name, from the pin order,
# and the block is one cell.
if {$session eq "abstract"} {
  read_liberty ${view}_$corner.lib
  set buses {}
  foreach line [lrange [split [string trim [read_text $view.pins]] \n] 1 end] {
    lassign $line pin direction
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> bus bit]} {
      error "views: cannot read pin $pin"
    }
    if {$bit eq ""} {
      set bit -1
    }
    if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
      dict set buses $bus [list $direction $bit]
    }
  }
  set top $env(DESIGN_TOP)_top
  set channel [open $run_dir/abstract_top.v w]
  puts $channel "module $top ([join [dict keys $buses] {, }]);"
  dict for {bus shape} $buses {
    lassign $shape direction high
    puts $channel "  $direction [expr {$high < 0 ? {} : "\[$high:0\] "}]$bus;"
  }
  puts $channel "  $env(DESIGN_TOP) u_block ([join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $run_dir/abstract_top.v
  link_design $top

  set references [split [string trim [read_text $run_dir/reference_$corner.txt]] \n]
  lassign [lindex $references 0] reference_pin reference(min) reference(max)
  lassign [lindex $references 1] name forwarded(min) forwarded(max)

  # The block's functional constraints with each budget moved from its reference
  # register to the clock pin (added on inputs, taken off on outputs), and s_axi_aclk
  # as a virtual clock at its arrival at the pin. The models' clock-to-output arcs
  # leave out the design's derate, so it goes onto the block's cell, where it
  # reaches those arcs and not the checks. A line of another kind stops the run, so
  # that nothing is dropped unseen.
  set commands {}
  set clk_period {}
  set uncompared {}
  foreach line [split [string map [list "\\\n" " "] [read_text ${view}_func.sdc]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
      continue
    }
    regexp {^(\S+)} $line -> command
    if {$command in {create_clock set_case_analysis set_max_delay}} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        lappend uncompared $port
      }
    }
    if {[regexp {^create_clock -name clk -period ([0-9.]+) } $line -> clk_period]} {
      lappend commands $line
    } elseif {[regexp {^create_generated_clock -name clk_axi } $line]} {
      continue
    } elseif {[regexp {^create_generated_clock -name s_axi_aclk } $line]} {
      lappend commands "create_clock -name s_axi_aclk -period [expr {2 * $clk_period}]"
      lappend commands "set_clock_latency -min $forwarded(min) \[get_clocks s_axi_aclk\]"
      lappend commands "set_clock_latency -max $forwarded(max) \[get_clocks s_axi_aclk\]"
    } elseif {$command in {set_clock_uncertainty set_propagated_clock}} {
      if {![regexp {clk_axi|\{s_axi_aclk\}} $line]} {
        lappend commands $line
      }
    } elseif {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side factor]} {
      lappend commands "set_timing_derate -cell_delay $side $factor \[get_cells u_block\]"
    } elseif {[regexp {^set_timing_derate .* \[get_lib_cells \{fakeram} $line]} {
      continue
    } elseif {$command in {set_input_delay set_output_delay}} {
      if {[string match "*get_clocks {clk_axi}*" $line]} {
        continue
      }
      if {[regexp {^(\S+) ([0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
        command delay middle pin rest]} {
        if {$pin ne $reference_pin} {
          error "views: reference $pin is not the one of reference_$corner.txt"
        }
        set side [expr {[string match "*-min*" $middle] ? "min" : "max"}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line "$command [expr {$delay + $sign * $reference($side)}] $middle $rest"
      }
      lappend commands $line
    } elseif {$command in {set_load set_driving_cell set_case_analysis set_max_delay set_false_path}} {
      lappend commands $line
    } else {
      error "views: no rule for this line of ${view}_func.sdc: [string range $line 0 80]"
    }
  }
  if {$clk_period eq ""} {
    error "views: no clk in ${view}_func.sdc"
  }
  foreach command $commands {
    eval $command
  }

  # The models check the AXI inputs and time the AXI outputs against clk, so an
  # input is captured, and an output launched, at the clk edge that carries clk_axi.
  set_multicycle_path -setup -end 2 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
  set_multicycle_path -hold -end 1 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
  set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
  set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
}

# PORT SLACKS
# A port that reaches no register or port still reads a slack, so it counts only
# when it reaches one.
set slacks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "s_axi_aclk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  foreach side {max min} {
    set value -
    if {[llength $reached]} {
      set value [picoseconds [get_property $port slack_$side]]
    }
    dict set slacks $name $side $value
  }
}
set channel [open $run_dir/${session}_$corner.tsv w]
dict for {name sides} $slacks {
  puts $channel [join [list $name [dict get $sides max] [dict get $sides min]] \t]
}
close $channel
if {$session eq "abstract"} {

  # SIGN-OFF PORT SLACKS
  # One path an endpoint: an output's slack is its own, and an input's the worst of the
  # endpoints whose worst path starts at it.
  set signoff_file $env(SIGNOFF_TIMING)/func/[string toupper $corner]/sta.tsv
  set signoff {}
  set read_lines 0
  foreach line [split [read_text $signoff_file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    incr read_lines
    lassign $fields - side role at_port nanoseconds endpoint startpoint
    if {$at_port} {
      set name $endpoint
    } elseif {[dict exists $slacks $startpoint]} {
      set name $startpoint
    } else {
      continue
    }
    set value [expr {1000.0 * $nanoseconds}]
    if {![dict exists $signoff $name $side] || $value < [dict get $signoff $name $side]} {
      dict set signoff $name $side $value
    }
  }
  if {$read_lines == 0} {
    error "views: no slack lines in $signoff_file"
  }

  # COMPARISON
  # The flat block and the models are timed alike, so no port may read more slack
  # on the models than on the flat block, beyond the tolerance. The AXI ports read
  # less, because the credit for the clock path that s_axi_aclk shares with clk_axi
  # is lost at the pin. Sign-off differs by its own extraction and reference register.
  set flat {}
  foreach line [split [string trim [read_text $run_dir/flat_$corner.tsv]] \n] {
    lassign [split $line \t] name flat_max flat_min
    dict set flat $name [dict create max $flat_max min $flat_min]
  }

  proc port_group {name} {
    regsub {\[\d+\]$} $name {} bus
    if {[string match s_axi_* $bus]} {
      set bus s_axi_*
    }
    return "$bus [get_property [get_ports $name] direction]"
  }

  set groups {}
  set faults {}
  dict for {name sides} $slacks {
    if {$name in $uncompared} {
      continue
    }
    foreach side {max min} {
      set ours [dict get $sides $side]
      set flat_value [expr {[dict exists $flat $name $side] ? [dict get $flat $name $side] : "-"}]
      set signoff_value [expr {[dict exists $signoff $name $side] ? [dict get $signoff $name $side] : "-"}]
      if {$ours eq "-" && $flat_value eq "-"} {
        continue
      }
      if {$ours eq "-" || $flat_value eq "-"} {
        lappend faults "$name $side: abstract $ours, flat $flat_value"
        continue
      }
      if {$ours - $flat_value > $env(VIEW_TOLERANCE)} {
        lappend faults "$name $side: abstract $ours, flat $flat_value"
      }
      dict lappend groups [list [port_group $name] $side] [list $ours $flat_value $signoff_value]
    }
  }

  proc spread {values} {
    if {[llength $values] == 0} {
      return [format %15s -]
    }
    format "%6.1f to %6.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }

  puts [format "%-8s %-20s %-5s %5s %8s %8s %8s %16s %16s" corner group check ports abstract flat sign-off \
    "abstract-flat" "abstract-signoff"]
  foreach key [lsort [dict keys $groups]] {
    lassign $key group side
    set rows [dict get $groups $key]
    set signed [lsearch -all -inline -not -index 2 -exact $rows -]
    set worst_signoff [expr {[llength $signed] ? [format %.1f [tcl::mathfunc::min {*}[lmap row $signed {lindex $row 2}]]] : "-"}]
    puts [format "%-8s %-20s %-5s %5d %8.1f %8.1f %8s %16s %16s" "compare $corner" $group \
      [expr {$side eq "max" ? "setup" : "hold"}] [llength $rows] \
      [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
      $worst_signoff [spread [lmap row $rows {expr {[lindex $row 0] - [lindex $row 1]}}]] \
      [spread [lmap row $signed {expr {[lindex $row 0] - [lindex $row 2]}}]]]
  }
  puts "compare $corner: not compared, as a clock, a constant or under a maximum delay: [lsort -unique $uncompared]"
  if {[llength $faults]} {
    error "views: [llength $faults] port checks have no path in the models, or read more than $env(VIEW_TOLERANCE) ps more slack there than on the flat block: [lrange $faults 0 5]"
  }
  puts "compare $corner: no port check reads more than $env(VIEW_TOLERANCE) ps more slack on the models than on the flat block"
}
