# A database with its clock tree built, timed on the flow's own extraction
proc load_extracted {odb} {
  set ::clock_tree_built 1
  load_stage $odb
  set_parasitics
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
