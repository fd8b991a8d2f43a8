# Regular wiring of the nets of a DEF's NETS section, written into the loaded
# design's nets of the same names. Only the forms that the DEF writer uses are read:
# paths of points, tech vias and patches, with TAPER.
proc read_net_wires {path names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {"\\" ""} $name] 1
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    error "read_net_wires: $path has no NETS section"
  }
  set body [string range $text [string first "\n" $text $start+1] $end]
  set count 0
  foreach entry [regexp -all -inline {\s*- [^;]*;} $body] {
    regexp {^\s*- (\S+)} $entry -> raw
    set name [string map {"\\" ""} $raw]
    set start [string first "+ ROUTED" $entry]
    if {![dict exists $wanted $name] || $start < 0} {
      continue
    }
    # db names keep the escaped hierarchy divider
    set net [$block findNet [string map {"/" "\\/"} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "read_net_wires: net $raw is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      error "read_net_wires: net [$net getName] already has wires"
    }
    set words [string map {"(" " ( " ")" " ) "} [string range $entry $start+8 end-1]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set index 0
    set length [llength $words]
    set open_path 1
    set layer [$tech findLayer [lindex $words 0]]
    $encoder newPath $layer ROUTED
    set index 1
    while {$index < $length} {
      set word [lindex $words $index]
      switch -- $word {
        NEW {
          set layer [$tech findLayer [lindex $words [incr index]]]
          if {$layer eq "NULL"} {
            error "read_net_wires: unknown layer in net [$net getName]"
          }
          $encoder newPath $layer ROUTED
          incr index
        }
        TAPER {
          incr index
        }
        ( {
          set values [lrange $words $index+1 [expr {[lsearch -start $index $words )] - 1}]]
          set index [expr {$index + [llength $values] + 2}]
          if {[llength $values] == 4} {
            error "read_net_wires: a bare box in net [$net getName]"
          }
          if {[llength $values] != 2} {
            error "read_net_wires: point ( $values ) in net [$net getName] is not read"
          }
          lassign $values px py
          if {$px ne "*"} {
            set x $px
          }
          if {$py ne "*"} {
            set y $py
          }
          $encoder addPoint $x $y
        }
        RECT {
          set values [lrange $words $index+2 $index+5]
          if {[lindex $words $index+1] ne "(" || [lindex $words $index+6] ne ")"} {
            error "read_net_wires: patch in net [$net getName] is not read"
          }
          $encoder addRect {*}$values
          incr index 7
        }
        default {
          set via [$tech findVia $word]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $word]
            if {$via eq "NULL"} {
              error "read_net_wires: '$word' in net [$net getName] is not read"
            }
            $encoder addVia $via
          }
          incr index
        }
      }
    }
    $encoder end
    incr count
  }
  return $count
}
