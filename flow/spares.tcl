# Spare clusters are placed after global placement, where the logic already is, so
# that a later metal fix finds gates of every kind within reach of any register.

# Row pieces free for spares: every standard-cell row, less the macro channels'
# fences, which hold the banks' input and hold buffers
proc spare_fences {block} {
  set fences {}
  foreach group [$block getGroups] {
    if {[regexp {^bank[0-9]+_channel$} [$group getName]]} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $fences
}

proc spare_row_pieces {block} {
  set fences [spare_fences $block]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach fence $fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {$y < $fy0 || $y >= $fy1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span x0 x1
        if {$fx1 <= $x0 || $fx0 >= $x1} {
          lappend cut $span
          continue
        }
        if {$fx0 > $x0} {
          lappend cut [list $x0 $fx0]
        }
        if {$fx1 < $x1} {
          lappend cut [list $fx1 $x1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lappend pieces [list {*}$span $y [$box yMax] [$row getOrient] [$row getSpacing]]
    }
  }
  return $pieces
}

# The nearest point of a row piece with room for a whole cluster
proc spare_site {pieces x y width} {
  set best {}
  set best_distance -1
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1 orient step
    if {$x1 - $x0 < $width} {
      continue
    }
    set site_x [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
    set site_x [expr {$x0 + int(($site_x - $x0) / $step) * $step}]
    set distance [expr {abs($site_x + $width / 2 - $x) + abs($y0 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $site_x $y0 $orient]
      set best_distance $distance
    }
  }
  return $best
}

# Centres of k groups of points, by a few rounds of k-means from an even split
# along the wider side
proc spare_kmeans {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set part [lrange $sorted [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
    lappend centres [spare_mean $part]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $point]]
    }
    set index 0
    foreach group $members {
      if {[llength $group]} {
        lset centres $index [spare_mean $group]
      }
      incr index
    }
  }
  return $centres
}

proc spare_mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc spare_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc create_spare_clusters {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::spare_reach * $dbu)}]
  set bin [expr {round($::spare_bin * $dbu)}]

  # CLUSTER WIDTH
  set width 0
  foreach {role master_name} $::spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    dict set masters $role $master
    incr width [$master getWidth]
  }
  set pieces [spare_row_pieces $block]
  set fences [spare_fences $block]
  set fenced 0

  # LOGIC
  # Standard cells in bins, and the flops by their clock domain
  set bins {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {[$inst getGroup] ne "NULL" || [spare_inside $fences $x $y]} {
      incr fenced
      continue
    }
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count sum_x sum_y
      dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set bins $key [list 1 $x $y]
    }
  }
  # Global placement leaves some cells over the macros, which legalization takes to
  # the nearest row, so their bins count from there.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set logic {}
  dict for {key value} $bins {
    lassign $value count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {[spare_inside $macros $x $y]} {
      lassign [spare_site $pieces $x $y 0] x y
    }
    lappend logic [list $x $y]
  }
  foreach inst [scan_flops $block] {
    lappend flops [concat [inst_centre $inst] [clock_domain $inst]]
  }

  # UNIT CLUSTERS
  # The units that a register fix is most likely to touch get clusters of their own
  # among their registers. The AXI clusters are on clk_axi.
  set sites {}
  foreach {pattern count domain} $::spare_unit_clusters {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [inst_name $inst]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend points [inst_centre $inst]
      }
    }
    if {[llength $points] < $count} {
      error "spares: [llength $points] registers match $pattern, fewer than $count clusters"
    }
    foreach centre [spare_kmeans $points $count] {
      lappend sites [list {*}$centre $domain $pattern]
    }
  }

  # The response pins' end of the south window, where a fix drives the response buffers
  set points {}
  foreach bterm [$block getBTerms] {
    if {[string match $::spare_window_ports [$bterm getName]]} {
      lappend points [port_pin_center $bterm]
    }
  }
  if {![llength $points]} {
    error "spares: no port matches $::spare_window_ports"
  }
  lappend sites [list {*}[spare_mean $points] clk_axi window]

  # Snap each unit site to a row
  set sites_of_units $sites
  set placed {}
  foreach site $sites {
    lassign $site x y domain reason
    lassign [spare_site $pieces $x $y $width] site_x site_y orient
    lappend placed [list $site_x $site_y $orient $domain $reason]
  }

  # COVER
  # Clusters on a grid of the reach, each at the centre of the logic in its square,
  # then one more at the farthest logic until every bin is within reach.
  set nearest {}
  foreach point $logic {
    lappend nearest [spare_distance $point $placed $width]
  }
  set die [$block getDieArea]
  for {set gx [$die xMin]} {$gx < [$die xMax]} {incr gx $reach} {
    for {set gy [$die yMin]} {$gy < [$die yMax]} {incr gy $reach} {
      set square {}
      foreach point $logic distance $nearest {
        lassign $point x y
        if {$x >= $gx && $x < $gx + $reach && $y >= $gy && $y < $gy + $reach && $distance > $reach / 2} {
          lappend square $point
        }
      }
      if {[llength $square] < $::spare_min_bins} {
        continue
      }
      lassign [spare_mean $square] x y
      lassign [spare_site $pieces $x $y $width] site_x site_y orient
      set site [list $site_x $site_y $orient {} cover]
      lappend placed $site
      set nearest [lmap point $logic distance $nearest {
        expr {min($distance, [spare_distance $point [list $site] $width])}
      }]
    }
  }
  set seeded [llength $placed]
  set unreached {}
  while 1 {
    set worst -1
    set worst_point {}
    foreach point $logic distance $nearest {
      if {$distance > $reach && $distance > $worst && $point ni $unreached} {
        set worst $distance
        set worst_point $point
      }
    }
    if {$worst < 0} {
      break
    }
    set group {}
    foreach point $logic distance $nearest {
      lassign $point x y
      lassign $worst_point wx wy
      if {$distance > $reach && abs($x - $wx) + abs($y - $wy) <= $reach} {
        lappend group $point
      }
    }
    lassign [spare_mean $group] x y
    lassign [spare_site $pieces $x $y $width] site_x site_y orient
    set site [list $site_x $site_y $orient {} cover]
    if {[spare_distance $worst_point [list $site] $width] > $reach} {
      lassign $worst_point x y
      lassign [spare_site $pieces $x $y $width] site_x site_y orient
      set site [list $site_x $site_y $orient {} cover]
      if {[spare_distance $worst_point [list $site] $width] > $reach} {
        puts "spares: no site within reach of logic at [lmap value $worst_point { format %.1f [expr {double($value) / $dbu}] }], nearest [lmap value [lrange $site 0 1] { format %.1f [expr {double($value) / $dbu}] }]"
        lappend unreached $worst_point
        continue
      }
    }
    lappend placed $site
    set nearest [lmap point $logic distance $nearest {
      expr {min($distance, [spare_distance $point [list $site] $width])}
    }]
  }

  # DOMAINS
  # A cover cluster takes the clock of most flops within reach.
  set sites {}
  foreach site $placed {
    lassign $site x y orient domain reason
    if {$domain eq ""} {
      set counts {clk 0 clk_axi 0}
      foreach flop $flops {
        lassign $flop fx fy flop_domain
        if {abs($fx - $x - $width / 2) + abs($fy - $y) <= $reach} {
          dict incr counts $flop_domain
        }
      }
      set domain [expr {[dict get $counts clk_axi] > [dict get $counts clk] ? "clk_axi" : "clk"}]
    }
    lappend sites [list $x $y $orient $domain $reason]
  }

  # CELLS
  set roots [dict create clk [[$block findBTerm clk] getNet] \
    clk_axi [[[$block findInst $::spare_axi_root] findITerm Y] getNet]]
  set scan_enable [[$block findBTerm $::scan_en_port] getNet]
  set index 0
  set cells 0
  set area 0
  foreach site $sites {
    lassign $site x y orient domain reason
    set low [odb::dbNet_create $block spare_${index}_low]
    foreach {role master_name} $::spare_cluster {
      set master [dict get $masters $role]
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      switch -glob -- [$master getName] {
        TIELO* {
          [$inst findITerm L] connect $low
          $inst setDoNotTouch 1
        }
        SDFH* {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect [dict get $roots $domain]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    $low setDoNotTouch 1
    dict incr domains $domain
    incr index
  }

  set worst 0
  foreach distance $nearest {
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "spares: %d clusters (clk %d, clk_axi %d; %d of units, %d on the grid, %d more), %d cells, %.1f um2" \
    $index [dict get $domains clk] [dict get $domains clk_axi] [llength $sites_of_units] \
    [expr {$seeded - [llength $sites_of_units]}] [expr {[llength $placed] - $seeded}] $cells [expr {double($area) / $dbu / $dbu}]]
  puts [format "spares: farthest logic %.1f um from a cluster, %d bins out of reach, %d fenced channel cells left out" \
    [expr {double($worst) / $dbu}] [llength $unreached] $fenced]
  return $index
}

# Manhattan distance from a point to the centre of the nearest cluster
proc spare_distance {point sites width} {
  lassign $point x y
  set best -1
  foreach site $sites {
    lassign $site site_x site_y
    set distance [expr {abs($x - $site_x - $width / 2) + abs($y - $site_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# RESPONSE PORTS
# A response bit that the RTL ties low gets a buffer of its own beside its pin, fed by
# its own tie cell and kept through every repair, so that a metal fix rewires only the
# buffer's input and the port net stays a short stub. Bits driven by logic are left to
# the port buffers.
proc tied_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc buffer_response_ports {block} {
  set db [ord::get_db]
  set buffer_master [$db findMaster $::response_buffer]
  set tie_master [$db findMaster $::response_tie]
  set count 0
  set driven 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axi_[br]resp)\[([0-9]+)\]$} $name -> port bit]} {
      continue
    }
    set net [$bterm getNet]
    if {![tied_port $net]} {
      incr driven
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst

      # The old tie goes too once it drives nothing
      if {$input eq "NULL" || [llength [$input getBTerms]]} {
        continue
      }
      set drivers [lmap driver [$input getITerms] {
        expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}
      }]
      if {[llength [$input getITerms]] == [llength $drivers]} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $input
      }
    }
    set low [odb::dbNet_create $block resp_low_${port}_$bit]
    set buffer [odb::dbInst_create $block $buffer_master resp_buffer_${port}_$bit]
    set tie [odb::dbInst_create $block $tie_master resp_tie_${port}_$bit]
    [$tie findITerm L] connect $low
    [$buffer findITerm A] connect $low
    [$buffer findITerm Y] connect $net
    $low setDoNotTouch 1
    lassign [port_pin_center $bterm] x y
    foreach inst [list $buffer $tie] {
      $inst setLocation [expr {int($x)}] [expr {int(max($y, [[$block getCoreArea] yMin]))}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    incr count
  }
  if {$count + $driven != 4} {
    error "spares: [expr {$count + $driven}] response port bits found, 4 expected"
  }
  puts "response ports: $count bits buffered from tie cells, $driven driven by logic"
}
