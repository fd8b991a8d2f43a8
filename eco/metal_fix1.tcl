source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/flow_checks.tcl
set fix_dir [file join [file dirname [info script]] metal_fix1]
source $fix_dir/def_wires.tcl

set ::clock_tree_built 1
load_stage $env(BASE_ODB)
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set python [expr {[info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3"}]
set map_dir $stage_dir/map
file mkdir $map_dir

# Worst slacks at both corners and the latest clock arrival at the registers of each
# clock, in one mode
proc mode_timing {mode} {
  set ::env(BEIRA_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset ::env(BEIRA_MODE)
  set timing {}
  foreach corner {slow fast} {
    dict set timing ${corner}_setup [sta::worst_slack -corner $corner -max]
    dict set timing ${corner}_hold [sta::worst_slack -corner $corner -min]
  }
  foreach clock {clk clk_axi} {
    set latest 0.0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        error "metal fix: no arrival of $clock at [get_full_name $pin]"
      }
      dict set ::arrivals $mode [get_full_name $pin] $arrival
      set latest [expr {max($latest, $arrival)}]
    }
    dict set timing latest_$clock $latest
  }
  report_corner_slacks
  return $timing
}

proc report_patch_paths {mode} {
  set ends {}
  foreach register [dict keys $::flop_of] {
    lappend ends [get_pins "[inst_name [dict get $::flop_of $register]]/D"]
  }
  dict for {signal binding} $::patch_outputs {
    if {[lindex $binding 0] eq "register_d"} {
      lappend ends [get_pins [string map {\[ \\[ \] \\]} [lindex $binding 1]]/D]
    }
  }
  foreach {port register} $::patch_responses {
    lappend ends [get_ports [string map {\[ \\[ \] \\]} $port]]
  }
  set worst {}
  foreach {corner delay} {slow max fast min} {
    set least ""
    foreach end $ends {
      set path [lindex [find_timing_paths -to $end -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        continue
      }
      set slack [sta::time_sta_ui [$path slack]]
      puts [format "patch %-5s %-4s %-5s %7.1f ps at %s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name $end]]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    lappend worst $least
  }
  return $worst
}

# BASE TIMING
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set base_timing {}
set arrivals {}
foreach mode {func shift} {
  puts "timing of the base, $mode mode:"
  dict set base_timing $mode [mode_timing $mode]
}
set base_arrivals $arrivals
mode_timing func

set spare_pattern {^spare_[0-9]+_}
set spare_gate_kinds {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2}
set spare_flop_kind SDFHx1
set spare_clock clk_axi
set net_prefix metal_fix1_

proc cell_kind {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal fix: no cell $name in the base"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal fix: cell [$inst getName] has no output"
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a net's signal comes from: its driving cell, or its input pin
proc source_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [inst_point [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "metal fix: net [$net getName] has no driver"
}

proc distance {one two} {
  expr {abs([lindex $one 0] - [lindex $two 0]) + abs([lindex $one 1] - [lindex $two 1])}
}

# Each rewired pin's old and new net are rerouted. dont_touch on the spares and
# their tie nets is lifted for the edit and set again after it.
set touched {}
set held_nets {}
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach each [list $old $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      dict set ::held_nets [$each getName] 1
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $kept
}

# SPARE CELLS
# A spare gate is free while its output drives nothing and its inputs are tied; a
# spare flop is free while its D is tied. Flops must already hang on the clock tree
# of the domain.
set domain_pins {}
foreach pin [all_registers -rise_clock $spare_clock -clock_pins] {
  dict set domain_pins [get_full_name $pin] 1
}
set free_gates {}
set free_flops {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName]]} {
    continue
  }
  set kind [cell_kind $inst]
  if {$kind eq $spare_flop_kind} {
    incr spare_count
    set clock_pin "[inst_name $inst]/CLK"
    if {[tie_net [[$inst findITerm D] getNet]] && [dict exists $domain_pins $clock_pin]} {
      lappend free_flops $inst
    }
    continue
  }
  if {$kind ni $spare_gate_kinds} {
    continue
  }
  incr spare_count
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_gates $kind $inst
  }
}
puts -nonewline "spares: $spare_count, free $spare_clock flops [llength $free_flops]"
foreach kind $spare_gate_kinds {
  puts -nonewline ", $kind [expr {[dict exists $free_gates $kind] ? [llength [dict get $free_gates $kind]] : 0}]"
}
puts ""
if {[llength $free_flops] == 0 || [dict size $free_gates] == 0} {
  error "metal fix: no free spares"
}

# PATCH LOGIC
# The two response registers are new, and their fan-in cones are taken from the
# patched netlist as they are, back to register outputs and ports of the base. The
# read data bits 1:0 change only in the ID word's term, and their cone is the whole
# read multiplexer, so they are rectified at their D pins instead. Synthesis maps
# both onto the masters of the free spares.
set registers [open $map_dir/base_registers.txt w]
foreach cell [all_registers -cells] {
  puts $registers [string map {\\ ""} [get_full_name $cell]]
}
close $registers

set masters {}
dict for {kind insts} $free_gates {
  lappend masters [[[lindex $insts 0] getMaster] getName]
}
set flop_master [[[lindex $free_flops 0] getMaster] getName]
set libraries [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)]
puts [exec $python $fix_dir/cones.py prepare --netlist $env(PATCH_NETLIST) \
  --base-registers $map_dir/base_registers.txt --libs {*}$libraries \
  --spare-masters {*}$masters --spare-flop $flop_master --out-dir $map_dir 2>@1]

set spare_libraries [split [string trim [read [set file [open $map_dir/spare_libs.txt]]]] "\n"]
close $file
if {[catch {exec {*}$env(ECO_MAP_COMMAND) metal_fix1_patch $map_dir/patch_mapped.v $map_dir/patch_logic.v \
      {*}$spare_libraries > $map_dir/map.log 2>@1}]} {
  puts [read [set file [open $map_dir/map.log]]]
  close $file
  error "metal fix: the mapping onto the spares failed"
}
puts [exec $python $fix_dir/cones.py gates --mapped $map_dir/patch_mapped.v --out $map_dir/patch_gates.tcl \
  --libs {*}$spare_libraries --spare-masters {*}$masters 2>@1]
source $map_dir/patch_ports.tcl
source $map_dir/patch_gates.tcl

# NETS OF THE BASE
# Each input of the patch logic is a net of the base. An input port is taken behind
# its port buffer, a BUF or an HB delay cell, which is the net that the base's own
# logic reads: a gate on the port net itself would meet the pin unbuffered.
set signal_nets {}
dict for {signal binding} $patch_inputs {
  lassign $binding kind name pin
  switch $kind {
    register {
      set net [[[find_cell $name] findITerm $pin] getNet]
    }
    base_d {
      set net [[[find_cell $name] findITerm D] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [cell_kind [[lindex $loads 0] getInst]]]} {
        error "metal fix: input port $name has no port buffer as its one load"
      }
      set net [[output_of [[lindex $loads 0] getInst]] getNet]
    }
    spare_q {
      continue
    }
    default {
      error "metal fix: input $signal of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "metal fix: input $signal ($binding) has no net in the base"
  }
  dict set signal_nets $signal $net
}

proc mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc nearest {point candidates taken} {
  set best ""
  set best_distance -1
  foreach inst $candidates {
    if {[dict exists $taken $inst]} {
      continue
    }
    set gap [distance $point [inst_point $inst]]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# RESPONSE FLOPS
# Each response register takes the free flop nearest to the middle between its
# port's buffer and the registers that the cones read.
set cone_centre [mean [lmap net [dict values $signal_nets] {source_point $net}]]
set taken {}
set flop_of {}
set buffer_of {}
foreach {port register} $patch_responses {
  set driver [driver_of [[$block findBTerm $port] getNet]]
  if {$driver eq ""} {
    error "metal fix: port $port has no driver"
  }
  set buffer [$driver getInst]
  if {![string match BUF* [cell_kind $buffer]] || ![tie_net [[$buffer findITerm A] getNet]]} {
    error "metal fix: $port is driven by [$buffer getName], not a buffer on a tie"
  }
  set flop [nearest [mean [list [inst_point $buffer] $cone_centre]] $free_flops $taken]
  if {$flop eq ""} {
    error "metal fix: no free flop left for $register"
  }
  dict set taken $flop 1
  dict set flop_of $register $flop
  dict set buffer_of $register $buffer
  puts [format "flop %s for %s, %.1f um from %s" [$flop getName] $register \
    [expr {[distance [inst_point $flop] [inst_point $buffer]] / double([$block getDbUnitsPerMicron])}] [$buffer getName]]
}

# The feedback of a response register reads its flop's QN, which also drives the
# port's buffer and the next scan flop.
dict for {signal binding} $patch_inputs {
  lassign $binding kind register
  if {$kind ne "spare_q"} {
    continue
  }
  set flop [dict get $flop_of $register]
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    regsub -all {\W} [lindex [split $register /] end] _ suffix
    rewire $qn [odb::dbNet_create $block ${net_prefix}${suffix}_q]
  }
  dict set signal_nets $signal [$qn getNet]
}

# GATE CHOICE
# Each gate goes to a free spare of its kind. A first place for every gate is the
# weighted mean of its neighbours, fixed ends and other gates alike; the nearest free
# spare to it is taken, and gates then move to free spares, or swap with gates of
# their kind, while that shortens the weighted bounding boxes of their nets. The
# rectified D paths come late through the read multiplexer, so their nets weigh more
# and their gates choose first.
proc resolve {signal} {
  while {[dict exists $::patch_aliases $signal]} {
    set signal [dict get $::patch_aliases $signal]
  }
  return $signal
}

set fixed {}
dict for {signal net} $signal_nets {
  dict lappend fixed $signal [source_point $net]
}
dict for {signal binding} $patch_outputs {
  lassign $binding kind name
  set sink [expr {$kind eq "spare_d" ? [dict get $flop_of $name] : [find_cell $name]}]
  dict lappend fixed [resolve $signal] [inst_point $sink]
}

set gate_count [llength $patch_gates]
set gates_of {}
set gate_inputs {}
set gate_output {}
set place {}
for {set index 0} {$index < $gate_count} {incr index} {
  lassign [lindex $patch_gates $index] name master pins
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  set spare [lindex [dict get $free_gates $kind] 0]
  foreach {pin signal} $pins {
    set signal [resolve $signal]
    dict lappend gates_of $signal $index
    if {[[$spare findITerm $pin] isOutputSignal]} {
      dict set gate_output $index $signal
    } else {
      dict lappend gate_inputs $index $signal
    }
  }
  lappend place $cone_centre
}

# Signals between a base D net and a rectified D pin
set critical_weight 10
set late {}
dict for {signal binding} $patch_inputs {
  if {[lindex $binding 0] eq "base_d"} {
    dict set late $signal 1
  }
}
for {set pass 0} {$pass < $gate_count} {incr pass} {
  dict for {index inputs} $gate_inputs {
    foreach signal $inputs {
      if {[dict exists $late $signal]} {
        dict set late [dict get $gate_output $index] 1
      }
    }
  }
}
set weight {}
dict for {signal binding} $patch_outputs {
  if {[lindex $binding 0] eq "register_d"} {
    set front [list [resolve $signal]]
    while {[llength $front]} {
      set signal [lindex $front end]
      set front [lrange $front 0 end-1]
      if {![dict exists $late $signal] || [dict exists $weight $signal]} {
        continue
      }
      dict set weight $signal $critical_weight
      dict for {index output} $gate_output {
        if {$output eq $signal} {
          lappend front {*}[dict get $gate_inputs $index]
        }
      }
    }
  }
}
proc signal_weight {signal} {
  expr {[dict exists $::weight $signal] ? [dict get $::weight $signal] : 1}
}
proc gate_weight {index} {
  tcl::mathfunc::max {*}[lmap signal [gate_signals $index] {signal_weight $signal}]
}

proc gate_signals {index} {
  set signals {}
  foreach {pin signal} [lindex [lindex $::patch_gates $index] 2] {
    lappend signals [resolve $signal]
  }
  lsort -unique $signals
}

proc weighted_centre {index} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach signal [gate_signals $index] {
    set points {}
    if {[dict exists $::fixed $signal]} {
      lappend points {*}[dict get $::fixed $signal]
    }
    foreach other [dict get $::gates_of $signal] {
      if {$other != $index} {
        lappend points [lindex $::place $other]
      }
    }
    set share [signal_weight $signal]
    foreach point $points {
      set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
      set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
      set total [expr {$total + $share}]
    }
  }
  if {$total == 0} {
    return [lindex $::place $index]
  }
  list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
}

proc signal_box {signal} {
  set points {}
  if {[dict exists $::fixed $signal]} {
    lappend points {*}[dict get $::fixed $signal]
  }
  foreach index [dict get $::gates_of $signal] {
    lappend points [lindex $::place $index]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc gate_cost {indices} {
  set signals {}
  foreach index $indices {
    lappend signals {*}[gate_signals $index]
  }
  set cost 0
  foreach signal [lsort -unique $signals] {
    incr cost [expr {[signal_weight $signal] * [signal_box $signal]}]
  }
  return $cost
}

for {set round 0} {$round < 20} {incr round} {
  for {set index 0} {$index < $gate_count} {incr index} {
    lset place $index [weighted_centre $index]
  }
}

set order {}
for {set index 0} {$index < $gate_count} {incr index} {
  lappend order [list $index [gate_weight $index]]
}
set spare_of {}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set index [lindex $entry 0]
  lassign [lindex $patch_gates $index] name master
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  set candidates [expr {[dict exists $free_gates $kind] ? [dict get $free_gates $kind] : {}}]
  set spare [nearest [lindex $place $index] $candidates $taken]
  if {$spare eq ""} {
    error "metal fix: no free $kind spare left for gate $name"
  }
  dict set taken $spare 1
  dict set spare_of $index $spare
  lset place $index [inst_point $spare]
}
for {set round 0} {$round < 6} {incr round} {
  set moves 0
  for {set index 0} {$index < $gate_count} {incr index} {
    set current [dict get $spare_of $index]
    set kind [cell_kind $current]
    set best $current
    set best_cost [gate_cost $index]
    foreach candidate [dict get $free_gates $kind] {
      if {[dict exists $taken $candidate]} {
        continue
      }
      lset place $index [inst_point $candidate]
      set cost [gate_cost $index]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    lset place $index [inst_point $best]
    if {$best ne $current} {
      dict unset taken $current
      dict set taken $best 1
      dict set spare_of $index $best
      incr moves
    }
    for {set other [expr {$index + 1}]} {$other < $gate_count} {incr other} {
      set spare [dict get $spare_of $other]
      if {[cell_kind $spare] ne $kind} {
        continue
      }
      set before [gate_cost [list $index $other]]
      lset place $index [inst_point $spare]
      lset place $other [inst_point $best]
      if {[gate_cost [list $index $other]] < $before} {
        dict set spare_of $other $best
        dict set spare_of $index $spare
        set best $spare
        incr moves
      } else {
        lset place $index [inst_point $best]
        lset place $other [inst_point $spare]
      }
    }
  }
  if {$moves == 0} {
    break
  }
}
set length 0
foreach signal [dict keys $gates_of] {
  incr length [signal_box $signal]
}
puts [format "gates: %d on spares of %d clusters, %.1f um of bounding boxes, %d signals weighted" $gate_count \
  [llength [lsort -unique [lmap inst [dict values $spare_of] {regsub {^spare_([0-9]+)_.*} [$inst getName] {\1}}]]] \
  [expr {$length / double([$block getDbUnitsPerMicron])}] [dict size $weight]]

# REWIRING
# Spare inputs leave their tie nets for the patch nets, spare outputs drive new nets,
# the response buffers leave their ties for the response flops, and the two read
# data flops take their D from the rectification.
set cells_before [llength [$block getInsts]]
proc signal_net {signal} {
  set signal [resolve $signal]
  if {![dict exists $::signal_nets $signal]} {
    regsub -all {\W} $signal _ suffix
    dict set ::signal_nets $signal [odb::dbNet_create [ord::get_db_block] $::net_prefix[string trim $suffix _]]
  }
  dict get $::signal_nets $signal
}

dict for {index spare} $spare_of {
  lassign [lindex $patch_gates $index] name master pins
  set used {}
  foreach {pin signal} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal fix: spare [$spare getName] has no pin $pin"
    }
    rewire $iterm [signal_net $signal]
    lappend used $pin
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $used} {
      error "metal fix: input [[$iterm getMTerm] getName] of [$spare getName] is left on its tie"
    }
  }
}
dict for {signal binding} $patch_outputs {
  lassign $binding kind name
  if {$kind eq "spare_d"} {
    rewire [[dict get $flop_of $name] findITerm D] [signal_net $signal]
  } else {
    rewire [[find_cell $name] findITerm D] [signal_net $signal]
  }
}
dict for {register buffer} $buffer_of {
  rewire [$buffer findITerm A] [[[dict get $flop_of $register] findITerm QN] getNet]
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# Every touched net has one driver and is read, tie nets included.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  if {$drivers != 1 || ([load_count $net] == 0 && ![tie_net $net])} {
    error "metal fix: net $name has $drivers drivers and [load_count $net] loads"
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "metal fix: clock net $name would change"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal fix: the cell count changed"
}
set route_nets [lsort [dict keys $touched]]
puts "rewired: [llength $route_nets] nets touched, [llength [lsearch -all -glob $route_nets ${net_prefix}*]] of them new"

# ROUTING
# The touched nets are routed in a scratch session of their own, from the DEF, in
# which every other net is held as special wiring, because the router moves regular
# wires that are in its way, clock trunks among them. A pin that the held wires shut
# in stops that router (DRT-0073): the nets over its cell are then routed again too.
proc nets_over {inst} {
  set box [$inst getBBox]
  set reach 200
  set found {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [$shape xMax] > [$box xMin] - $reach && [$shape xMin] < [$box xMax] + $reach
          && [$shape yMax] > [$box yMin] - $reach && [$shape yMin] < [$box yMax] + $reach
          && [[$shape getTechLayer] getRoutingLevel] <= 3} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set scratch_dir $stage_dir/route
file mkdir $scratch_dir
for {set attempt 1} {1} {incr attempt} {
  foreach name $route_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $stage_dir/8_1_patch.def
  set file [open $scratch_dir/nets.txt w]
  puts $file [join $route_nets "\n"]
  close $file
  set ::env(ROUTE_DEF) $stage_dir/8_1_patch.def
  set ::env(ROUTE_NETS) $scratch_dir/nets.txt
  set ::env(ROUTE_OUT) $scratch_dir/routed.def
  set ::env(ROUTE_DRC) $scratch_dir/route_drc.rpt
  set log $scratch_dir/route_$attempt.log
  if {![catch {exec [info nameofexecutable] -threads $env(THREADS) -no_splash -exit -log $log \
        $fix_dir/route_held.tcl > /dev/null 2>@1}]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  set shut [regexp -all -inline {No access point for (\S+)/\S+ } $text]
  if {![llength $shut] || $attempt >= 3} {
    puts [string range $text end-2000 end]
    error "metal fix: the scratch route failed, see $log"
  }
  # Clock nets stay as they are.
  set freed {}
  foreach {match cell} $shut {
    foreach name [nets_over [find_cell $cell]] {
      if {$name ni $route_nets && $name ni $freed && [[$block findNet $name] getSigType] ne "CLOCK"} {
        lappend freed $name
      }
    }
  }
  if {![llength $freed]} {
    error "metal fix: no net to free around [lmap {match cell} $shut {set cell}]"
  }
  puts "route attempt $attempt: pins shut in at [lsort -unique [lmap {match cell} $shut {set cell}]], also routing $freed"
  set route_nets [lsort [concat $route_nets $freed]]
}
set file [open $scratch_dir/route_drc.rpt]
set scratch_violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$scratch_violations > 0} {
  error "metal fix: the scratch route left $scratch_violations violations, see $scratch_dir/route_drc.rpt"
}
puts "nets rerouted [llength $route_nets]"

# The new wiring goes into the patched DEF, and from the scratch DEF into the database.
puts [exec $python $fix_dir/def_nets.py splice --patched $stage_dir/8_1_patch.def \
  --routed $scratch_dir/routed.def --nets $scratch_dir/nets.txt --out $stage_dir/8_2_route.def 2>@1]
set wired [read_net_wires $scratch_dir/routed.def $route_nets]
set wireless [lmap name $route_nets {
  set net [$block findNet $name]
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? $name : [continue]}
}]
if {$wired + [llength $wireless] != [llength $route_nets]} {
  error "metal fix: $wired of [llength $route_nets] nets got their wires, $wireless have a single pin"
}

# CHECKS
check_placement -verbose
check_macros
set wiring_faults [check_wiring]
detailed_route -check_only -no_timing -output_drc $stage_dir/metal_fix1_drc.rpt
set file [open $stage_dir/metal_fix1_drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations $drc_violations, wiring faults $wiring_faults"
report_design_area
report_cell_count

# The database and the DEF are written before extraction, which drops the router's
# patches.
save_stage 8_final

# Written from the database, the DEF must be the spliced one, and against the base
# only the rerouted nets may differ: cells, pins, special nets and every other wire
# stay as they were.
set file [open $scratch_dir/none.txt w]
close $file
puts [exec $python $fix_dir/def_nets.py compare --before $stage_dir/8_2_route.def \
  --after $stage_dir/8_final.def --nets $scratch_dir/none.txt 2>@1]
puts [exec $python $fix_dir/def_nets.py compare --before $env(BASE_DEF) --after $stage_dir/8_final.def \
  --nets $scratch_dir/nets.txt 2>@1]
if {$drc_violations > 0 || $wiring_faults > 0} {
  error "metal fix: $drc_violations router violations and $wiring_faults wiring faults"
}

# TIMING ON EXTRACTED WIRES
# Both modes at both corners against the base, the worst path into each changed
# register, and the latest clock arrival at the registers of each clock, which the
# fix must leave as it was.
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set misses 0
set tolerance 1.0
# Rerouted wires beside a leaf net of the tree add coupling to it: 1 ps on revision A
set arrival_tolerance 2.0
foreach mode {func shift} {
  puts "timing after the metal fix, $mode mode:"
  set after [mode_timing $mode]
  lassign [report_patch_paths $mode] setup hold
  if {$mode eq "func" && ($setup eq "" || $hold eq "")} {
    error "metal fix: a changed register is not timed"
  }
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    puts "miss: a changed register fails in $mode mode"
    incr misses
  }
  dict for {check value} $after {
    set was [dict get $base_timing $mode $check]
    puts [format "%-5s %-17s base %8.1f  fixed %8.1f" $mode $check $was $value]
    if {[string match latest_* $check]} {
      if {$value > $was + $arrival_tolerance} {
        puts "miss: $check rose in $mode mode"
        incr misses
      }
    } elseif {$value < 0 && $value < $was - $tolerance} {
      puts "miss: $check fell below zero in $mode mode"
      incr misses
    }
  }
}

# The largest change of a register's clock arrival, which only coupling to the
# rerouted wires can bring
foreach mode {func shift} {
  set largest 0.0
  set where ""
  dict for {pin arrival} [dict get $arrivals $mode] {
    set change [expr {$arrival - [dict get $base_arrivals $mode $pin]}]
    if {abs($change) > abs($largest)} {
      set largest $change
      set where $pin
    }
  }
  puts [format "clock arrival %s: largest change %+.1f ps at %s" $mode $largest $where]
}

mode_timing func
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
if {$misses} {
  error "metal fix: timing missed in $misses checks"
}
