set previous_stage pins
source [file join [file dirname [info script]] open_stage.tcl]

source [file join $flow_dir scan_stitch.tcl]

set port_nets [scan_port_nets $block]
swap_scan_flops $block $scan_swap_from $scan_swap_to [dict get $port_nets $scan_enable]

# The registers of the acknowledgment ports stand in the rows just above their pins, as every
# slice port's register should. Left to the placer they drifted 65 to 90 um north towards the
# lane logic, and their port paths then took slack only once buffers and the tree came.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(\w+)\[[0-9]+\]$} [$bterm getName] -> port] || $port ni $port_register_ports} {
    continue
  }
  set port_pin [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set registers [get_fanin -to $port_pin -startpoints_only -only_cells]
  } else {
    set registers [get_fanout -from $port_pin -endpoints_only -only_cells]
  }
  if {[llength $registers] != 1} {
    error "scan: [$bterm getName] reaches [llength $registers] registers, not one"
  }
  set inst [$block findInst [get_full_name [lindex $registers 0]]]
  set box [$bterm getBBox]
  lappend port_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}

# rows from the south edge; each register takes the free place nearest its pin, counting
# rows up and sites across alike, since a lane's pins stand closer than its registers are wide
set site_dbu [expr {round($site_width * $dbu)}]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set rows [lrange $rows $port_register_first_row [expr {$port_register_first_row + $port_register_rows - 1}]]
set taken {}
foreach row $rows {
  set spans {}
  set row_box [$row getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  lappend taken $spans
}
set bottom [[[lindex $rows 0] getBBox] yMin]
foreach entry [lsort -integer -index 0 $port_registers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_box [[lindex $rows $index] getBBox]
    set spans [lindex $taken $index]
    set candidates [list [expr {$pin_x - $width / 2}]]
    foreach span $spans {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach candidate $candidates {
      set x [expr {[$row_box xMin] + int(round(double($candidate - [$row_box xMin]) / $site_dbu)) * $site_dbu}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + [$row_box yMin] - $bottom}]
      if {$free && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $index $x]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no room for [$inst getName] above its pin"
  }
  lassign $best cost index x
  set row [lindex $rows $index]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lset taken $index [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]
}
puts "scan: [llength $port_registers] port registers held above their pins"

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
