source [file join [file dirname [info script]] check_common.tcl]

set stage $env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  puts "check: unknown stage $stage"
  exit 1
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain_name {inst} {
  string map {"\\/" "/"} [$inst getName]
}

# TARGETS
# The plan's own figures, kept apart from the flow's settings that they judge
set target_utilization 0.46
set target_aspect 1.2
set target_chains 16
set target_channel 16.0
set target_window 20.0
set target_top_layer M7
set target_supply_layer M9

# SETTINGS
if {abs($core_utilization - $target_utilization) > 0.005 || abs($core_aspect - $target_aspect) > 0.01} {
  fault "settings: utilization $core_utilization and aspect $core_aspect, against $target_utilization and $target_aspect"
} else {
  pass "settings: utilization $core_utilization, aspect $core_aspect"
}
if {$signal_layer_high ne $target_top_layer || $clock_layer_high ne $target_top_layer} {
  fault "settings: signals and clocks route up to $signal_layer_high and $clock_layer_high, not $target_top_layer"
} else {
  pass "settings: signals and clocks route up to $target_top_layer"
}
if {$scan_chain_count != $target_chains} {
  fault "settings: $scan_chain_count scan chains, not $target_chains"
} else {
  pass "settings: $target_chains scan chains"
}
if {abs($bank_channel - $target_channel) > 0.5 || abs($pin_window - $target_window) > 0.5} {
  fault "settings: bank channel $bank_channel um and pin window $pin_window um"
} else {
  pass "settings: bank channel $bank_channel um, pin window $pin_window um"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($macro_area + $cell_area) / ($width * $height)}]
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.02} {
  fault [format "outline: %.1f x %.1f um is %.3f : 1" $width $height $aspect]
} else {
  pass [format "outline: %.1f x %.1f um, %.3f : 1" $width $height $aspect]
}
if {$stage eq "floorplan"} {
  set low [expr {$target_utilization - 0.01}]
  set high [expr {$target_utilization + 0.01}]
} else {
  set low $target_utilization
  set high [expr {$target_utilization + 0.08}]
}
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization: %.1f%% after $stage, outside %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization: %.1f%% after $stage (macros %.0f um2, cells %.0f um2)" \
    [expr {100 * $utilization}] $macro_area $cell_area]
}

# MACROS
# Rows flush with the core's top and bottom edges, rd_out toward the middle band, and
# each bank pair facing its channel
set tolerance 0.3
set rows {north {} south {}}
set banks {}
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set top [expr {abs([$box yMax] - [$core yMax]) < $tolerance * $dbu}]
  set bottom [expr {abs([$box yMin] - [$core yMin]) < $tolerance * $dbu}]
  if {!$top && !$bottom} {
    fault "macro $name is flush with neither the top nor the bottom edge"
    continue
  }
  set row [expr {$top ? "north" : "south"}]
  dict lappend rows $row $inst

  set read_y {}
  set pin_x {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match rd_out* [$mterm getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend read_y [um [$pin_box yMin]] [um [$pin_box yMax]]
    lappend pin_x [um [$pin_box xMin]]
  }
  set read_low [tcl::mathfunc::min {*}$read_y]
  set read_high [tcl::mathfunc::max {*}$read_y]
  if {$row eq "north" && $read_low - [um [$box yMin]] > 1.0
      || $row eq "south" && [um [$box yMax]] - $read_high > 1.0} {
    fault "macro $name in the $row row turns rd_out away from the middle band ([$inst getOrient])"
  }
  set pin_side [expr {abs([tcl::mathfunc::min {*}$pin_x] - [um [$box xMin]]) < 1.0 ? "west" : "east"}]
  if {[regexp {u_bank([0-9]+)/u_ram([01])/} $name -> bank half]} {
    dict set banks $bank $half [list $inst $pin_side $row]
  }
}
foreach row {north south} {
  set expected [expr {$row eq "north" ? {fakeram7_64x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram_256x64}
                                      : {fakeram7_64x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x32}}]
  set ordered [lsort -integer -index 0 [lmap inst [dict get $rows $row] { list [[$inst getBBox] xMin] [[$inst getMaster] getName] }]]
  set masters [lmap entry $ordered { lindex $entry 1 }]
  if {$masters ne $expected} {
    fault "macros: the $row row holds $masters from west to east"
  } else {
    pass "macros: the $row row holds residue, two bank pairs and [lindex $expected end], west to east"
  }
}
foreach bank {0 1 2 3} {
  if {![dict exists $banks $bank 0] || ![dict exists $banks $bank 1]} {
    fault "macros: bank $bank lacks a macro"
    continue
  }
  lassign [dict get $banks $bank 0] west west_side west_row
  lassign [dict get $banks $bank 1] east east_side east_row
  set expected_row [expr {$bank < 2 ? "north" : "south"}]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$west_side ne "east" || $east_side ne "west" || $west_row ne $expected_row || $east_row ne $expected_row} {
    fault "macros: bank $bank does not face its channel in the $expected_row row"
  } elseif {abs($gap - $target_channel) > 1.0} {
    fault [format "macros: bank %d channel is %.1f um" $bank $gap]
  } else {
    pass [format "macros: bank %d faces a %.1f um channel in the %s row" $bank $gap $expected_row]
  }
}

# KEEP-OUTS
# Each channel is a fence that holds the bank's read register, its clock gate and
# repeaters (of the macros' inputs and the read register's outputs), and nothing else.
set regions 0
foreach region [$block getRegions] {
  if {![regexp {^bank([0-9]+)_channel$} [$region getName] -> bank]} {
    continue
  }
  incr regions
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    fault "keep-out: [$region getName] is [$region getRegionType], not EXCLUSIVE"
  }
  set boxes [$region getBoundaries]
  set strangers 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set name [plain_name $inst]
      set master [[$inst getMaster] getName]
      if {[string match "u_store/u_bank$bank/read_register*" $name] || [string match "u_store/u_bank$bank/u_read_gate/*" $name]} {
        incr members
      } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        if {$strangers < 5} {
          puts "     $name ($master) is fenced in the bank $bank channel"
        }
        incr strangers
      }
    }
  }
  set outside 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]
        || [string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr outside
      }
    }
  }
  if {$members == 0 || $strangers || $outside} {
    fault "keep-out: bank $bank channel holds $members read register cells, $strangers other members, $outside cells from outside"
  } else {
    pass "keep-out: bank $bank channel holds its $members read register cells alone"
  }
}
if {$regions != 4} {
  fault "keep-out: $regions bank channels fenced, not 4"
}

# PINS
set window_box {}
dict for {row insts} $rows {
  if {$row ne "south"} {
    continue
  }
  set boxes [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  set widest 0
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set window_box [list [lindex $boxes [expr {$index - 1}] 1] [lindex $boxes $index 0]]
    }
  }
}
set side_faults 0
set layer_faults 0
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(in_)} $name]} {
    set side west
  } elseif {[regexp {^(req_|gnt_)} $name]} {
    set side north_east
  } elseif {[regexp {^eg_} $name]} {
    set side east
  } else {
    set side window
  }
  dict incr counts $side
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fault "pins: $name has [llength $pins] pin shapes"
    continue
  }
  set pin_boxes [[lindex $pins 0] getBoxes]
  set pin_box [lindex $pin_boxes 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[[$pin_box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $target_top_layer] getRoutingLevel]} {
    incr layer_faults
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  switch -- $side {
    west { set good [expr {$x <= [$die xMin] + 1000}] }
    east { set good [expr {$x >= [$die xMax] - 1000 && $y < [$die yMax] - $credit_pin_span * $dbu}] }
    north_east { set good [expr {$x >= [$die xMax] - 1000 && $y >= [$die yMax] - $credit_pin_span * $dbu}] }
    window {
      set good [expr {$y <= [$die yMin] + 1000 && [llength $window_box] == 2
                      && $x > [lindex $window_box 0] && $x < [lindex $window_box 1]}]
    }
  }
  if {!$good} {
    if {$side_faults < 10} {
      puts "     $name ($side) lies at [um $x] [um $y] on $layer"
    }
    incr side_faults
  }
}
if {$side_faults} {
  fault "pins: $side_faults ports off their edge"
} else {
  pass "pins: every port on its edge ([join [lmap {side count} $counts { string cat $side " " $count }] {, }])"
}
if {$layer_faults} {
  fault "pins: $layer_faults signal pins above $target_top_layer"
} else {
  pass "pins: signal pins on $target_top_layer or below"
}

# POWER GRID
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  if {[dict keys $layers] ne [list $target_supply_layer]} {
    fault "power: $net_name has block pins on [dict keys $layers], not $target_supply_layer alone"
  } else {
    pass "power: $net_name pins on $target_supply_layer"
  }
}

# SCAN CHAINS
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[plain_name $source] eq "u_clock_div/u_test_mux"} {
      return clk_axi
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# The chain pins and scan outputs that a net reaches, through repeaters that the
# repairs may have put on it
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master] || $pin eq "D" && [string match DLL* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^DFF} $master] && ![excluded $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fault "scan: $plain_flops flops outside the divider and the synchronizers are not scan flops"
} else {
  pass "scan: [dict size $scan_flops] scan flops, and only the divider and the synchronizers outside"
}

if {$stage eq "place"} {
  set sizes {}
  set chain_faults 0
  set lockups 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domain ""
    set latched 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set next [chain_loads $net]
      if {[llength $next] == 1 && [string match *dbBTerm* [lindex $next 0]]} {
        set ended [expr {[[lindex $next 0] getName] eq "$scan_out_port\[$chain\]"}]
        break
      }
      if {[llength $next] != 1} {
        puts "     chain $chain forks or breaks after [expr {$last eq "" ? "its input" : [plain_name $last]}]"
        incr chain_faults
        break
      }
      set inst [[lindex $next 0] getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latched 1
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        puts "     chain $chain meets [plain_name $inst] twice or off the chains"
        incr chain_faults
        break
      }
      dict set scan_flops $inst 1
      set root [clock_root $inst]
      if {$domain ne "" && $root ne $domain && !$latched} {
        puts "     chain $chain passes from $domain to $root at [plain_name $inst] without a lockup latch"
        incr chain_faults
      }
      set domain $root
      set latched 0
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
      puts "     chain $chain does not reach $scan_out_port\[$chain\]"
      incr chain_faults
    }
    if {$last ne "" && [string match */u_stage1* [plain_name $last]]} {
      puts "     chain $chain ends on a synchronizer's first stage"
      incr chain_faults
    }
    lappend sizes $length
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set longest [tcl::mathfunc::max {*}$sizes]
  if {$chain_faults || $unchained || $longest - $shortest > 1} {
    fault "scan: $chain_faults chain faults, $unchained scan flops on no chain, chains of $shortest to $longest flops"
  } else {
    pass "scan: $target_chains chains of $shortest to $longest flops cover every scan flop, with $lockups lockup latches"
  }
}

# VERDICT
verdict "check_floorplan $stage"
