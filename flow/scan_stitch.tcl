# scan flops, clock domains, synchronizer pairs and chain stitching, sourced by the slice's
# and the top's scan stages

# nets of the scan ports; a port that the netlist leaves open gets a net of its own
proc scan_port_nets {block} {
  set port_nets [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    dict set port_nets $name $net
  }
  return $port_nets
}

# Flops are swapped for scan flops by a new instance, since the extra pins SE and SI rule out a
# plain master swap. The new instance keeps the region of the old one.
proc swap_scan_flops {block swap_from swap_to enable_net} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub $swap_from $master $swap_to scan_master]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
}

# the driver behind a pin, through buffers, inverters and clock gates
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return $inst
    }
  }
}

# clock port of each scan flop
proc scan_domains {block chain_clocks} {
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [source_of [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict set domain $inst $clock
  }
  return $domain
}

# A synchronizer's first stage is named so, or takes its data straight from a flop of the other
# domain. It is stitched into its second stage, so that its output reaches no other flop and no
# port. Returns the follower of each first stage and the list of first stages.
proc synchronizer_pairs {block domain first_stage second_stage} {
  set follower [dict create]
  set first_stages {}
  dict for {inst clock} $domain {
    set name [$inst getName]
    set driver [source_of [$inst findITerm D]]
    set crossing [expr {$driver ne "" && [dict exists $domain $driver] && [dict get $domain $driver] ne $clock}]
    set named [regexp $first_stage $name]
    if {!$crossing && !$named} {
      continue
    }
    lappend first_stages $inst
    set next ""
    if {$named} {
      regsub $first_stage $name $second_stage second_name
      set next [$block findInst $second_name]
      if {$next eq "NULL" || ![dict exists $domain $next]} {
        error "scan: synchronizer first stage $name has no second stage $second_name"
      }
    } else {
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [dict exists $domain $load_inst] && [[$load getMTerm] getName] eq "D"} {
          set next $load_inst
        }
      }
    }
    if {$next ne "" && ![dict exists $follower $inst] && $next ni [dict values $follower]} {
      dict set follower $inst $next
    } else {
      puts "scan: $name takes data from the other domain and is kept off the ends of the chains"
    }
  }
  puts "scan: [dict size $follower] synchronizer first stages stitched into their second stage"
  return [list $follower $first_stages]
}

# units of one flop or one synchronizer pair, by clock, each as {x y members}
proc scan_units {domain follower} {
  set second_stages [dict values $follower]
  set units [dict create]
  dict for {inst clock} $domain {
    if {$inst in $second_stages} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $unit]
  }
  return $units
}

# scan_in to the first SI, each QN to the next SI; returns the net of the last QN
proc stitch_chain {block index chain first_net} {
  set previous_net $first_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
    }
    set previous_net [$output getNet]
  }
  return $previous_net
}

# the tie that synthesis left on a scan output goes once nothing reads it
proc remove_unread_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
