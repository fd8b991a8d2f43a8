proc port_pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer between the pin and every cell on its net, for ports with several cells
proc split_port_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $::port_buffer]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

# Every port's first or last cell stands beside its pin, so that the port net is a
# short stub: a timing model keeps only a port net's capacitance, and a long resistive
# one read as a hold miss at the top. Clock ports are left to the tree. A port net
# with several cells, such as one under case analysis that the repair leaves alone,
# gets a buffer of its own first.
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend names [get_full_name $source]
      }
    }
  }
  return $names
}

proc place_port_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clocks [clock_ports]
  set moved {}
  set split 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
    } else {
      set inst [split_port_net $bterm]
      incr split
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [port_pin_center $bterm] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
  puts "port cells: [llength $moved] placed beside their pins, $split port nets split by a buffer"
  return $moved
}

# Longest distance from a signal pin to a cell on its net, in um, clock ports aside
proc report_port_nets {{limit 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  set over {}
  set clocks [clock_ports]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    lassign [port_pin_center $bterm] x y
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found cell_x cell_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] cell_x cell_y
      }
      set distance [expr {double(abs($cell_x - $x) + abs($cell_y - $y)) / $dbu}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$bterm getName]
      }
      if {$distance > $limit} {
        lappend over [$bterm getName]
      }
    }
  }
  puts [format "port nets: longest %.1f um at %s, %d over %.0f um" $worst $worst_name \
    [llength [lsort -unique $over]] $limit]
}
