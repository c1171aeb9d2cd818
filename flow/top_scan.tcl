source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_views
read_db $result_dir/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# nets of the top's scan ports; the slices' chains pass through their own pins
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
set enable_net [dict get $port_nets $scan_enable]

# swap flops for scan flops; the new instance keeps the region of the old one
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub $scan_swap_from $master $scan_swap_to scan_master]} {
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

# first placement, for the order of the chains
global_placement -density $place_density -skip_io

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

# clock domain of each scan flop
set chain_clocks [lsort -unique [dict values $scan_chains]]
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_of [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# a synchronizer's first stage is stitched into its second stage, so that no chain ends on it
set follower [dict create]
set first_stage_list {}
foreach inst $flops {
  set name [$inst getName]
  set driver [source_of [$inst findITerm D]]
  set crossing [expr {$driver ne "" && [dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]}]
  set named [regexp $sync_first_stage $name]
  if {!$crossing && !$named} {
    continue
  }
  lappend first_stage_list $inst
  set next ""
  if {$named} {
    regsub $sync_first_stage $name $sync_second_stage second_name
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
    puts "scan: [$inst getName] takes data from the other domain and is kept off the ends of the chains"
  }
}
set second_stages [dict values $follower]
puts "scan: [dict size $follower] synchronizer first stages stitched into their second stage"

# units of one flop or one synchronizer pair, by domain
set units [dict create]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $follower [lindex $unit end]]} {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  set location [$inst getLocation]
  dict lappend units [dict get $domain $inst] [list [lindex $location 0] [lindex $location 1] $unit]
}

# The chains of a clock share its flops by x. A chain runs from its port down through the west
# block in rows of scan_band, alternating direction, then east along the band on every other
# flop and back west on the rest, so no hop is longer than the west block is tall and the
# chain ends at the west end, where its ports are.
set band [expr {round($scan_band * $dbu)}]
set west_edge [expr {[[[$block findInst [format $slice_pattern 0]] getBBox] xMin] - round($channel * $dbu)}]
set chain_report [open $report_dir/scan_chains.txt w]
dict for {clock clock_units} $units {
  set chains {}
  foreach {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $index
    }
  }
  set clock_units [lsort -integer -index 0 $clock_units]
  set total [llength $clock_units]
  set count [llength $chains]
  set part 0
  foreach index $chains {
    set begin [expr {$total * $part / $count}]
    set end [expr {$total * ($part + 1) / $count - 1}]
    incr part
    set west_rows {}
    set outward {}
    set back {}
    set position 0
    foreach unit [lrange $clock_units $begin $end] {
      lassign $unit x y members
      if {$x < $west_edge} {
        set row [expr {-($y / $band)}]
        lappend west_rows [list $row [expr {$row % 2 ? -$x : $x}] $members]
      } elseif {$position % 2 == 0} {
        lappend outward $unit
        incr position
      } else {
        set back [linsert $back 0 $unit]
        incr position
      }
    }
    set west_rows [lsort -integer -index 0 [lsort -integer -index 1 $west_rows]]
    set ordered [concat $west_rows $outward $back]
    set chain {}
    foreach unit $ordered {
      lappend chain {*}[lindex $unit 2]
    }
    if {[lindex $chain end] in $first_stage_list} {
      error "scan: chain $index ends on the first stage [[lindex $chain end] getName]"
    }

    # stitch: scan_in to the first SI, each QN to the next SI
    set previous_net [dict get $port_nets "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      }
      set previous_net [$output getNet]
    }

    # the last QN takes over the output buffer that synthesis tied low
    set port_net [dict get $port_nets "scan_out\[$index\]"]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous_net
    } else {
      set tie_net $port_net
      [$block findBTerm "scan_out\[$index\]"] connect $previous_net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan: chain $index on $clock, [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
    foreach inst $chain {
      puts $chain_report "$index $clock [$inst getName]"
    }
  }
}
close $chain_report

write_db $result_dir/scan.odb
