# Buffers that drive a bank macro's input pins join the bank's channel fence, so that
# legalization keeps them beside the pins and not in the middle band. Repeaters that
# a repair has put inside a channel join its fence too, since the legalizer would
# otherwise have to carry them out past the macros.
proc claim_channel_buffers {} {
  set block [ord::get_db_block]
  set claimed 0
  foreach group [$block getGroups] {
    if {![regexp {^bank([0-9]+)_channel$} [$group getName] -> bank]} {
      continue
    }
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lassign [$inst getLocation] x y
        foreach box $boxes {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr claimed
            break
          }
        }
        continue
      }
      if {![$master isBlock] || ![string match "u_store/u_bank$bank/*" [inst_name $inst]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && [$source getGroup] eq "NULL"
              && [regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
            $group addInst $source
            incr claimed
          }
        }
      }
    }
  }
  puts "channels: $claimed buffers joined a fence"
}
