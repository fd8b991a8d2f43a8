source [file join [file dirname [info script]] common.tcl]
source $flow_dir/extracted_timing.tcl

# TIMING ON EXTRACTED WIRES
load_extracted $env(SPREAD_ODB)
puts "timing on the flow's extraction:"
report_corner_slacks

# ENDPOINTS
# The worst setup path of each endpoint at the slow corner and the worst hold path
# at the fast one, in ps. The closing "end" line tells a whole table from a cut one.
set mode func
if {[info exists env(BEIRA_MODE)]} {
  set mode $env(BEIRA_MODE)
}
set table [open $stage_dir/flow_$mode.tsv w]
puts $table [join {check corner role slack_ps endpoint startpoint} \t]
foreach {side corner} {max slow min fast} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
    set slack [expr {[$end slack] * 1e12}]
    puts $table [join [list $side $corner [$end check_role] [format %.3f $slack] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
  puts "endpoints $mode $side $corner: $count"
}
puts $table end
close $table
