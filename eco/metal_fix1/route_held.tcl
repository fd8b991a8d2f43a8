source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(ROUTE_DEF)
set block [ord::get_db_block]

set routed {}
set file [open $env(ROUTE_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file

# HELD NETS
# Every other net becomes special, its wires copied shape by shape into special
# wires, so that the router sees them as fixed metal. The router moves regular
# wires that are in its way, the clock trunks among them.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set found 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $routed [$net getName]]} {
    incr found
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held with $held_shapes shapes, nets to route $found of [dict size $routed]"
if {$found != [dict size $routed]} {
  error "route_held: [expr {[dict size $routed] - $found}] nets to route are not in the DEF"
}
set cells_before [llength [$block getInsts]]

# ROUTING
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
  -clock $clock_layer_low-$clock_layer_high
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $routing_adjustment
global_route
detailed_route -no_timing -output_drc $env(ROUTE_DRC) -verbose 1

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "route_held: the router changed the cell count from $cells_before to $cells_after"
}
write_def $env(ROUTE_OUT)
