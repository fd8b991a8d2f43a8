read_db $env(FAULT_ODB)
set block [ord::get_db_block]

# ROOT BUFFER
# The buffer that the clk port drives heads the core tree, and it drops to
# BUFx2 of the same flavor. The routed wire is left as it was, so extraction
# warns that the root net no longer reaches the new pins.
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "no buffer on the clk port"
}
set old [[$root getMaster] getName]
regsub {^BUFx[0-9a-z]+_} $old BUFx2_ new
set weak [[ord::get_db] findMaster $new]
if {$weak eq "NULL"} {
  error "no master $new"
}
$root swapMaster $weak
puts "fault: clock root [$root getName] resized from $old to $new"

write_db $env(FAULT_ODB)
