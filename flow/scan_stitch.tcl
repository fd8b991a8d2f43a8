# The root of a flop's clock: the clk port, or the test multiplexer that gives clk_axi
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[inst_name $source] eq "u_clock_div/u_test_mux"} {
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
  error "scan: the clock of [inst_name $inst] has no known root"
}

proc flop_x {inst} {
  lindex [$inst getLocation] 0
}

proc flop_y {inst} {
  lindex [$inst getLocation] 1
}

proc sort_by {key order flops} {
  set keyed [lmap inst $flops { list [$key $inst] $inst }]
  lmap pair [lsort -integer -$order -index 0 $keyed] { lindex $pair 1 }
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains follow the placement. The clk flops are cut into vertical strips of equal
# count from west to east, one chain a strip, and each chain runs north along the west
# half of its strip and back south along the east half, so that it starts and ends near
# the scan pins on the south edge. The clk_axi flops form one run at the end of the
# chain whose strip holds their centre, behind a lockup latch.
proc stitch_scan_chains {block} {
  set db [ord::get_db]

  # DOMAINS
  set core_flops {}
  set axi_flops {}
  foreach inst [scan_flops $block] {
    switch -- [clock_domain $inst] {
      clk     { lappend core_flops $inst }
      clk_axi { lappend axi_flops $inst }
      default { error "scan: [inst_name $inst] is on neither clk nor clk_axi" }
    }
  }
  set total [expr {[llength $core_flops] + [llength $axi_flops]}]
  set chains $::scan_chain_count
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  if {[llength $axi_flops] > $base} {
    error "scan: [llength $axi_flops] clk_axi flops do not fit in one chain of $base"
  }

  # STRIPS
  set core_flops [sort_by flop_x increasing $core_flops]
  set axi_x 0
  foreach inst $axi_flops {
    set axi_x [expr {$axi_x + [flop_x $inst]}]
  }
  set axi_chain -1
  if {[llength $axi_flops]} {
    set axi_x [expr {$axi_x / [llength $axi_flops]}]
    set rank 0
    foreach inst $core_flops {
      if {[flop_x $inst] >= $axi_x} {
        break
      }
      incr rank
    }
    set axi_chain [expr {min($chains - 1, $rank / $base)}]
  }

  set start 0
  set stitched {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set axi_part {}
    if {$chain == $axi_chain} {
      set axi_part $axi_flops
    }
    set core_count [expr {$size - [llength $axi_part]}]
    set strip [lrange $core_flops $start [expr {$start + $core_count - 1}]]
    incr start $core_count

    # Up the west half, down the east half
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [sort_by flop_y increasing [lrange $strip 0 [expr {$half - 1}]]] \
      [sort_by flop_y decreasing [lrange $strip $half end]]]

    # The clk_axi run, nearest flop first
    set previous [lindex $order end]
    lassign [$previous getLocation] from_x from_y
    set remaining [lmap inst $axi_part { concat [$inst getLocation] $inst }]
    set axi_order {}
    while {[llength $remaining]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $remaining {
        lassign $entry x y
        set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $remaining $best] from_x from_y previous
      lappend axi_order $previous
      set remaining [lreplace $remaining $best $best]
    }

    # STITCH
    set input [port_net $block "$::scan_in_port\[$chain\]"]
    set last_core [lindex $order end]
    foreach inst [concat $order $axi_order] {
      [$inst findITerm SI] connect $input
      set input [output_net $block $inst QN]
      if {$inst eq $last_core && [llength $axi_order]} {
        set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] "scan_lockup_$chain"]
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
        [$latch findITerm D] connect $input
        set input [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $input
      }
    }

    # Scan out: the RTL ties it low, so its tie cell goes
    set bterm [$block findBTerm "$::scan_out_port\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads 0
      set tie ""
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $input
    lappend stitched [list $chain $size [llength $axi_order]]
  }
  return $stitched
}
