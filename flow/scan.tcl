set previous_stage pins
source [file join [file dirname [info script]] open_stage.tcl]

source [file join $flow_dir scan_stitch.tcl]

set port_nets [scan_port_nets $block]
swap_scan_flops $block $scan_swap_from $scan_swap_to [dict get $port_nets $scan_enable]

# first placement, for the order of the chains
global_placement -density $place_density -random_seed $place_seed -skip_io

set chain_clocks [lsort -unique [lmap {index clock bit} $scan_chains {set clock}]]
set domain [scan_domains $block $chain_clocks]
lassign [synchronizer_pairs $block $domain $sync_first_stage $sync_second_stage] follower first_stage_list
set units [scan_units $domain $follower]

# chains of a clock share its flops by x, so each runs in its own columns; each chain snakes
# through bands of rows from the south edge, where its ports are
set band [expr {round($scan_band * $dbu)}]
set chain_report [open $report_dir/scan_chains.txt w]
dict for {clock clock_units} $units {
  set chains {}
  foreach {index chain_clock bit} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $index $bit
    }
  }
  set clock_units [lsort -integer -index 0 $clock_units]
  set total [llength $clock_units]
  set count [expr {[llength $chains] / 2}]
  set part 0
  foreach {index bit} $chains {
    set begin [expr {$total * $part / $count}]
    set end [expr {$total * ($part + 1) / $count - 1}]
    incr part
    set ordered {}
    foreach unit [lrange $clock_units $begin $end] {
      lassign $unit x y members
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $members]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    if {[lindex $ordered end 2 end] in $first_stage_list} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    set chain {}
    foreach unit $ordered {
      lappend chain {*}[lindex $unit 2]
    }

    set last_net [stitch_chain $block $index $chain [dict get $port_nets "scan_in\[$bit\]"]]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$out_port getNet]
    $out_port connect $last_net
    remove_unread_net $tie_net
    set last [lindex $chain end]
    if {$last in $first_stage_list} {
      error "scan: chain $index ends on the first stage [$last getName]"
    }
    puts "scan: chain $index on $clock, [llength $chain] flops, scan_in\[$bit\] to scan_out\[$bit\]"
    foreach inst $chain {
      puts $chain_report "$index $clock [$inst getName]"
    }
  }
}
close $chain_report

write_db $build_dir/scan.odb
