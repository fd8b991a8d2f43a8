source [file join [file dirname [info script]] check_common.tcl]

# TARGETS
# The specification's figures that the sign-off command does not measure
set target_aspect 1.2
set target_slvt_share 25.0
set planned_cells 68500   ;# the corrected plan (specification, Planned size)
set frozen_die {}
if {[info exists env(FROZEN_DIE)]} {
  set frozen_die $env(FROZEN_DIE)
}

# OUTLINE
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.02} {
  fault [format "outline: die %.2f x %.2f um is %.3f : 1, not about %.1f : 1" $width $height $aspect $target_aspect]
} else {
  pass [format "outline: die %.2f x %.2f um (%.0f um2), %.3f : 1" $width $height [expr {$width * $height}] $aspect]
}
if {[llength $frozen_die] == 2} {
  lassign $frozen_die frozen_width frozen_height
  if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
    fault [format "outline: die %.3f x %.3f um, but the freeze fixed %.3f x %.3f um" \
      $width $height $frozen_width $frozen_height]
  } else {
    pass [format "outline: die equals the frozen %.3f x %.3f um" $frozen_width $frozen_height]
  }
}

# THRESHOLD FLAVORS
# Taps, fillers, decaps and macros carry no logic and are not counted.
set flavors {L 0 R 0 SL 0}
set unknown {}
set spares 0
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    incr spares
    dict set clusters $cluster 1
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor] && [dict exists $flavors $flavor]} {
    dict incr flavors $flavor
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  fault "cells: [llength $unknown] cells of no known flavor, first [lindex $unknown 0]"
}
set placed [tcl::mathop::+ {*}[dict values $flavors]]
if {$placed == 0} {
  fault "cells: no standard cell found"
} else {
  set share [expr {100.0 * [dict get $flavors SL] / $placed}]
  set summary [format "%d cells, LVT %d, RVT %d, SLVT %d" $placed \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL]]
  if {$share > $target_slvt_share} {
    fault [format "slvt: %.1f%% of cells, over %.0f%% (%s)" $share $target_slvt_share $summary]
  } else {
    pass [format "slvt: %.1f%% of cells, at most %.0f%% (%s)" $share $target_slvt_share $summary]
  }
  set others [expr {$placed - $spares}]
  puts [format "note cells: %d placed other than spares, against about %d planned (%.2f times)" $others \
    $planned_cells [expr {double($others) / $planned_cells}]]
  puts [format "note spare cells: %d in %d clusters (%.1f%% of the placed cells)" $spares [dict size $clusters] \
    [expr {100.0 * $spares / $placed}]]
}

# VERDICT
verdict targets
