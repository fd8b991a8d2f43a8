proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_twin {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    return ""
  }
  return "SDFH${drive}_$flavor"
}

# Flops of the chains, in name order
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
      continue
    }
    set name [inst_name $inst]
    if {[scan_excluded $name]} {
      continue
    }
    if {![string match SDFH* $master_name] && [scan_twin $master_name] eq ""} {
      error "scan: $name is a $master_name, which has no scan twin"
    }
    lappend flops $inst
  }
  return [lsort -command {apply {{a b} {string compare [inst_name $a] [inst_name $b]}}} $flops]
}

# Each DFFHQN becomes the SDFH of the same drive and flavor. SDFH has only QN, as
# DFFHQN does, so the data path keeps its polarity and the chains invert.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [$block findNet $::scan_en_port]
  if {$scan_enable eq "NULL"} {
    error "scan: no net $::scan_en_port"
  }
  set count 0
  foreach inst [scan_flops $block] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} {
      error "scan: no master [scan_twin [$master getName]]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}
