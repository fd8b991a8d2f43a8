proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# ORDER
# From west to east: req_valid, req_ready, req_data[0] to req_data[15], gnt_valid,
# gnt_voq[0] to gnt_voq[5]. Requests take the west part of the column and grants the
# east part, above the dequeue logic.
set credit_order [concat \
  [port_names req_valid] [port_names req_ready] [port_names {req_data[*]}] \
  [port_names gnt_valid] [port_names {gnt_voq[*]}]]
set credit_pins [port_names {req_* gnt_*}]
if {[lsort -dictionary $credit_order] ne $credit_pins || [llength $credit_pins] != 25} {
  error "pins: the order names [llength $credit_order] ports, and req_* gnt_* match [llength $credit_pins]"
}

# EAST COLUMN
# The column runs from the halo of the easternmost macro on the north row to the edge
# margin that revision A keeps on the east edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set column_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= [$core yMax] - $dbu} {
    set column_west [expr {max($column_west, [[$inst getBBox] xMax])}]
  }
}
set column_west [expr {$column_west + round($macro_halo * $dbu)}]
set column_east [expr {[$die xMax] - round(2.0 * $dbu)}]

# FREE TRACKS
# M5 straps run up to the core's north edge every 2.7 um. A pin on a track beside a
# strap has no way down on its own layer, so those tracks are left out.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set track_pitch [$pin_layer getPitch]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMax] >= [$core yMax] - $dbu
          && [$box xMax] >= $column_west && [$box xMin] <= $column_east} {
        lappend straps [list [expr {[$box xMin] - $track_pitch}] [expr {[$box xMax] + $track_pitch}]]
      }
    }
  }
}
set free_tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  if {$x < $column_west || $x > $column_east} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}
if {[llength $free_tracks] < [llength $credit_order]} {
  error "pins: [llength $free_tracks] free M5 tracks between x [expr {$column_west / double($dbu)}] and [expr {$column_east / double($dbu)}] um"
}

# NORTH-EAST PINS
# The pins are spread evenly over the column, each on the free track nearest its even
# place. A pin keeps revision A's shape, turned for the north edge.
set step [expr {double($column_east - $column_west) / ([llength $credit_order] - 1)}]
set index 0
set taken {}
set moved_pins {}
foreach name $credit_order {
  set target [expr {$column_west + $index * $step}]
  set best {}
  foreach x $free_tracks {
    if {$x in $taken} {
      continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  lappend taken $best

  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set across [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
  set depth [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list [expr {$best / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -pin_size [list $across $depth] -force_to_die_boundary
  lappend moved_pins $name
  incr index
}

# CHECK
foreach name $moved_pins {
  set bpins [[$block findBTerm $name] getBPins]
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[llength $bpins] != 1 || [$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne $pin_layer_vertical} {
    error "pins: $name is not a single $pin_layer_vertical pin on the north edge"
  }
  puts [format "pin %-13s north edge x %.3f um" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
