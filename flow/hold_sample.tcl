source [file join [file dirname [info script]] common.tcl]
source $flow_dir/extracted_timing.tcl

load_extracted $env(SAMPLE_ODB)

# One chain a line: its class, its cells and its ends as {instance pin} pairs
set handle [open $env(CHAINS_FILE)]
set chains {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    error "hold sample: a line that is not a chain: $line"
  }
  lappend chains [dict create class [lindex $line 0] cells [lindex $line 1] ends [lindex $line 2]]
}
close $handle
if {![llength $chains]} {
  error "hold sample: no chains in $env(CHAINS_FILE)"
}

# CHAIN ENDS
# One line an end. The cells' part is their delays on the worst path, which leaves out
# the load and slew changes that taking them out would bring.
set out [open $env(SAMPLE_OUT) w]
puts $out "class\tendpoint\tslack\tcell_delay\tskew\tlibrary_hold\tcrpr\tcells\thead"
set unmatched 0
foreach chain $chains {
  set cells [dict get $chain cells]
  set members {}
  foreach cell $cells {
    dict set members $cell 1
  }
  foreach end [dict get $chain ends] {
    lassign $end inst pin
    if {$inst eq "port"} {
      set target [get_ports $pin]
    } else {
      set target [get_pins -quiet "$inst/$pin"]
    }
    if {$target eq ""} {
      incr unmatched
      continue
    }
    # The worst hold path through the chain's first cell into this end
    set head [lindex $cells 0]
    set ends [find_timing_paths -path_delay min -corner fast -through [get_pins $head/Y] -to $target]
    if {![llength $ends]} {
      # An end inside logic: the worst path through the chain and that pin
      set ends [find_timing_paths -path_delay min -corner fast -through [get_pins $head/Y] -through $target]
    }
    if {![llength $ends]} {
      incr unmatched
      continue
    }
    set path_end [lindex $ends 0]
    set delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set owner [get_full_name [get_cells -of_objects $point_pin]]
      if {$previous ne "" && [dict exists $members $owner]} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%s" [dict get $chain class] \
      [get_full_name $target] [expr {[$path_end slack] * 1e12}] $delay \
      [expr {[$path_end clk_skew] * 1e12}] [expr {[$path_end margin] * 1e12}] \
      [expr {[$path_end check_crpr] * 1e12}] [llength $cells] $head]
  }
}
close $out
puts "hold sample: [llength $chains] chains, $unmatched ends without a path"
