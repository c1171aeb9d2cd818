source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_views
read_db $result_dir/pins.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join $flow_dir scan_stitch.tcl]

# the slices' chains pass through their own pins
set port_nets [scan_port_nets $block]
swap_scan_flops $block $scan_swap_from $scan_swap_to [dict get $port_nets $scan_enable]

# first placement, for the order of the chains
global_placement -density $place_density -skip_io

set domain [scan_domains $block [lsort -unique [dict values $scan_chains]]]
lassign [synchronizer_pairs $block $domain $sync_first_stage $sync_second_stage] follower first_stage_list
set units [scan_units $domain $follower]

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

    set previous_net [stitch_chain $block $index $chain [dict get $port_nets "scan_in\[$index\]"]]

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
    remove_unread_net $tie_net
    puts "scan: chain $index on $clock, [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
    foreach inst $chain {
      puts $chain_report "$index $clock [$inst getName]"
    }
  }
}
close $chain_report

write_db $result_dir/scan.odb
