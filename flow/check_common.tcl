set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
set checked 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

proc pass {text} {
  puts "ok   $text"
  incr ::checked
}

proc verdict {name} {
  puts "$name: $::checked passed, $::faults failed"
  exit [expr {$::faults ? 1 : 0}]
}
