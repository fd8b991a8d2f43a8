# Once the tree stands, the clk part of each chain is stitched again leaf net by leaf
# net, in the order of a walk down the tree, so that a shift path seldom crosses far
# between branches and needs few hold cells. The flops of one leaf net stay together
# in a serpentine by location. The clk_axi run and its lockup latch keep their place
# at the end.
proc order_scan_chains {block} {
  set segments 0
  set moved 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lassign [scan_successor [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]] next head
    if {$next eq ""} {
      puts "scan order: chain $chain has no first flop, left as it is"
      continue
    }

    # Walk the chain up to its clk_axi run. A link that a repair has rebuilt with
    # other logic ends a segment and stays as it is. Repeaters that the repairs put
    # on plain links are dropped with the old order.
    set segment {}
    set stale {}
    set chain_moved 0
    while {$next ne "" && [clock_domain $next] eq "clk"} {
      lappend segment $next
      set net [[$next findITerm QN] getNet]
      lassign [scan_successor $net] successor found buffers
      if {$successor ne "" && [clock_domain $successor] eq "clk"} {
        set stale [concat $stale $buffers]
        set next $successor
        continue
      }
      incr chain_moved [order_segment $block $segment $head $stale]
      incr segments
      set segment {}
      set stale {}
      lassign [rebuilt_successor $net] next head
    }
    puts "scan order: chain $chain, $chain_moved flops stitched again"
    incr moved $chain_moved
  }
  puts "scan order: $moved flops in $segments segments stitched again along the tree"
}

# Stitches one segment of plain links again, from the net at the first flop's scan
# input. The last flop keeps its place, so that whatever follows it stays wired.
proc order_segment {block flops head stale} {
  set inverters [llength [lsearch -all -regexp [lmap buffer $stale {[$buffer getMaster] getName}] {INV}]]
  if {[llength $flops] < 3 || $inverters % 2} {
    return 0
  }
  set last [lindex $flops end]
  set flops [lrange $flops 0 end-1]

  # Leaf nets in the order of a walk down the clock tree, latest first among the
  # leaves of one parent. A link between two leaves then leaves few stages of
  # clock path outside their common branch, where the early and late derates of
  # the fast corner open a hold gap of about a tenth of that path's delay.
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $groups {
    set arrival [get_property [get_pins [inst_name [lindex $members 0]]/CLK] arrival_max_rise]
    set parent [join [lrange [clock_tree_path [[lindex $members 0] findITerm CLK]] 0 end-1] /]
    lappend ranked [list $parent $arrival $members]
  }
  set ranked [lsort -index 0 [lsort -real -decreasing -index 1 $ranked]]
  set order {}
  set upward 1
  foreach entry $ranked {
    set members [sort_by flop_y [expr {$upward ? "increasing" : "decreasing"}] [lindex $entry 2]]
    set order [concat $order $members]
    set upward [expr {!$upward}]
  }

  # STITCH
  foreach inst [concat $flops [list $last]] {
    [$inst findITerm SI] disconnect
  }
  set outputs [lmap buffer $stale {[$buffer findITerm Y] getNet}]
  foreach buffer $stale {
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set input $head
  foreach inst $order {
    [$inst findITerm SI] connect $input
    set input [output_net $block $inst QN]
  }
  [$last findITerm SI] connect $input
  return [llength $flops]
}

# The flop that a rebuilt link reaches through buffers and inverters of any fanout,
# with the net at its scan input, if exactly one is found
proc rebuilt_successor {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $current]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    return [list "" ""]
  }
  return [lindex $found 0]
}

# An input pin of a buffer or an inverter whose output has exactly one load
proc single_load_buffer {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  expr {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 2}
}

# The flop whose scan input a chain net reaches, directly or through repeaters of a
# single load, with the net at its input and the repeaters passed
proc scan_successor {net} {
  set buffers {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set step ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $net $buffers]
      }
      if {[single_load_buffer $iterm] && [leads_to_scan [[[$iterm getInst] findITerm Y] getNet]]} {
        set step $iterm
      }
    }
    if {$step eq ""} {
      break
    }
    lappend buffers [$step getInst]
    set net [[[$step getInst] findITerm Y] getNet]
  }
  return [list "" $net $buffers]
}

# Whether a net reaches a scan input, a lockup latch or a scan output, directly or
# through repeaters of a single load
proc leads_to_scan {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[string match "$::scan_out_port*" [$port getName]]} {
        return 1
      }
    }
    set step ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match "scan_lockup_*" [[$iterm getInst] getName]])} {
        return 1
      }
      if {[single_load_buffer $iterm]} {
        set step $iterm
      }
    }
    if {$step eq ""} {
      return 0
    }
    set net [[[$step getInst] findITerm Y] getNet]
  }
  return 0
}

# The nets from the clock root down to a clock pin, through buffers, inverters and
# clock gates
proc clock_tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach pin {A CLK} {
      set found [$driver findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $path
}
