set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc width_of {inst} {
  microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  microns [[$inst getMaster] getHeight]
}

# FIND THE MACROS
set banks {}
set residues {}
set descriptors {}
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [inst_name $inst]
  switch -- $master {
    fakeram7_256x256 {
      if {![regexp {u_bank([0-9]+)/u_ram([01])/} $name -> bank half]} {
        error "macros: $name is not a bank macro"
      }
      dict set banks $bank $half $inst
    }
    fakeram7_64x256 { lappend residues $inst }
    fakeram_256x64  { lappend descriptors $inst }
    fakeram7_256x32 { lappend links $inst }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "macros: $name is a $master, which has no place in the floorplan"
      }
    }
  }
}
set residues [lsort -command {apply {{a b} {string compare [inst_name $a] [inst_name $b]}}} $residues]
if {[lsort [dict keys $banks]] ne {0 1 2 3} || [llength $residues] != 2
    || [llength $descriptors] != 1 || [llength $links] != 1} {
  error "macros: expected four banks of two, two residue, one descriptor and one link macro"
}
foreach bank {0 1 2 3} {
  if {[lsort [dict keys [dict get $banks $bank]]] ne {0 1}} {
    error "macros: bank $bank does not have two macros"
  }
}
set residue_north [lindex $residues 0]
set residue_south [lindex $residues 1]
set descriptor [lindex $descriptors 0]
set link [lindex $links 0]

# ROW GEOMETRY
# Banks 0 and 2 and banks 1 and 3 stand above each other, so that the channels line
# up across the middle band. The pin window lies between banks 2 and 3, and the same
# gap separates banks 0 and 1.
set bank_width [expr {2 * [width_of [dict get $banks 0 0]] + $bank_channel}]
set south_span [expr {[width_of $residue_south] + $macro_back_gap + 2 * $bank_width + $pin_window
                      + $macro_back_gap + [width_of $link]}]
set north_span [expr {[width_of $residue_north] + $macro_back_gap + 2 * $bank_width + $pin_window
                      + $macro_back_gap + [width_of $descriptor]}]
set macro_span [expr {max($south_span, $north_span)}]
set row_west [expr {$core_west + ($core_width - $macro_span) * $west_share}]
set bank_west [expr {$row_west + [width_of $residue_north] + $macro_back_gap}]

# place_macro puts the pins on the M4 tracks, which can lift a north macro past the
# core's top edge. It is then set down by one track pitch at a time.
proc place_at {inst x y orientation} {
  set top [[[ord::get_db_block] getCoreArea] yMax]
  if {$y eq "top"} {
    set y [expr {$::core_north - [height_of $inst]}]
  }
  for {set tries 0} {$tries < 4} {incr tries} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] <= $top} {
      break
    }
    set y [expr {$y - 0.048}]
  }
  $inst setPlacementStatus FIRM
}

# NORTH ROW
# Every fakeram has its pins on its west edge in R0, with rd_out on the lowest 37 um.
# R0 and MY turn rd_out down to the middle band, MX and R180 turn it up.
place_at $residue_north $row_west top R0
set x $bank_west
foreach bank {0 1} {
  set west [dict get $banks $bank 0]
  set east [dict get $banks $bank 1]
  place_at $west $x top MY
  place_at $east [expr {$x + [width_of $west] + $bank_channel}] top R0
  set x [expr {$x + $bank_width + $pin_window}]
}
set north_east [expr {$bank_west + 2 * $bank_width + $pin_window + $macro_back_gap}]
place_at $descriptor $north_east top MY

# SOUTH ROW
place_at $residue_south $row_west $core_south MX
set x $bank_west
foreach bank {2 3} {
  set west [dict get $banks $bank 0]
  set east [dict get $banks $bank 1]
  place_at $west $x $core_south R180
  place_at $east [expr {$x + [width_of $west] + $bank_channel}] $core_south MX
  set x [expr {$x + $bank_width + $pin_window}]
}
place_at $link $north_east $core_south R180
set window_west [expr {$bank_west + $bank_width}]
set window_east [expr {$window_west + $pin_window}]

# BANK CHANNELS
# Each channel is fenced for the bank's read register and its clock gate, so that
# the write FIFO and other logic stay in the middle band. New buffers on the macros'
# input nets join the fence before each legalization (channels.tcl).
foreach bank {0 1 2 3} {
  set west [dict get $banks $bank 0]
  set east [dict get $banks $bank 1]
  set box_west [[$west getBBox] xMax]
  set box_east [[$east getBBox] xMin]
  set box_south [[$west getBBox] yMin]
  set box_north [[$west getBBox] yMax]
  set region [odb::dbRegion_create $block bank${bank}_channel]
  odb::dbBox_create $region $box_west $box_south $box_east $box_north
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region bank${bank}_channel]
  set bank_path [file dirname [file dirname [inst_name $west]]]
  set members 0
  foreach inst [$block getInsts] {
    set name [inst_name $inst]
    if {[string match $bank_path/read_register* $name] || [string match $bank_path/u_read_gate/* $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "macros: no read register found under $bank_path"
  }
  puts "bank $bank channel: $members cells fenced"
}

# BLOCKAGES
# Gaps between macro backs are too narrow for a tapped row.
foreach {west east} [list $residue_north [dict get $banks 0 0] [dict get $banks 1 1] $descriptor \
                          $residue_south [dict get $banks 2 0] [dict get $banks 3 1] $link] {
  set box_west [[$west getBBox] xMax]
  set box_east [[$east getBBox] xMin]
  set box_south [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set box_north [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  if {$box_east - $box_west < [expr {round(4 * $dbu)}]} {
    odb::dbBlockage_create $block $box_west $box_south $box_east $box_north
  }
}
