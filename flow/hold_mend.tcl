# Hold misses are mended here, ahead of hold repair, by the change that covers them at the least
# cost in setup: a cell on the path taken to a slower threshold voltage or a smaller drive, a
# plain buffer before the end, or a delay cell where the miss needs one. Hold repair used delay
# cells of 60 to 190 ps at SS for misses of 1 to 18 ps, and resized cells shared with long paths,
# and that setup reached the worst egress paths and the grants. A change stands only where every
# path through it keeps the worst setup slack of its clock's path group, so the stage's figures
# do not move. What is left goes to hold repair.

# worst setup slack of each clock's own path group
proc hold_mend_group_worst {} {
  set worst {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max]
    if {[llength $ends]} {
      dict set worst $name [get_property [lindex $ends 0] slack]
    }
  }
  return $worst
}

proc hold_mend_hold {pin} {
  set ends [find_timing_paths -to $pin -path_delay min]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# the least setup slack through a pin less its clock's worst, or below 0 under the floor
proc hold_mend_setup_room {pin group_worst floor} {
  set room 1e9
  foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set keep $floor
    if {![catch {get_name [get_property $path_end endpoint_clock]} clock] && [dict exists $group_worst $clock]} {
      set keep [tcl::mathfunc::max $floor [dict get $group_worst $clock]]
    }
    set room [tcl::mathfunc::min $room [expr {$slack - $keep}]]
  }
  return $room
}

proc hold_mend_usable {lib_cell} {
  if {[get_name $lib_cell] in $::kit(hold_buffers)} {
    return 1
  }
  return [expr {![get_property $lib_cell dont_use]}]
}

# cells of the same function in other thresholds or drives, up to half as large again, which
# takes a delay cell to the next one up
proc hold_mend_swaps {inst} {
  set cell [get_property $inst liberty_cell]
  set area [get_property $cell area]
  set names {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {$name ne [get_name $cell] && $name ni $names && [get_property $other area] <= 1.5 * $area + 1e-6
        && [hold_mend_usable $other]} {
      lappend names $name
    }
  }
  return $names
}

# the data cells of the worst hold path to an end, nearest the end first
proc hold_mend_path_cells {path_end} {
  set cells {}
  set start [get_property $path_end startpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || [get_property $inst is_sequential] || [get_property $inst is_macro]
        || [get_property $inst is_clock_gate] || [get_property $pin is_clock]} {
      continue
    }
    # a cell that drives more than one load slows the paths of its other loads too, such as the
    # next buffer of a reset broadcast, so only a buffer before the end mends behind it
    set net [get_nets -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {$loads > 1} {
      set cells {}
      continue
    }
    set cells [linsert $cells 0 [list $inst $pin]]
  }
  return $cells
}

# a buffer goes before the end, or before the last cell of the path where the end is a port
proc hold_mend_load_pin {path_end} {
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port]} {
    return $end
  }
  set load {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set load $pin
    }
  }
  return $load
}

# Each change is tried alone, and the one that covers the miss at the least cost in setup stands.
# If none covers it, the one with the largest gain stands for another round, up to three, and
# all are taken back if the last round does not cover the miss either.
proc hold_mend_endpoint {end_pin margin group_worst floor buffers} {
  set changes {}
  for {set round 0} {$round < 3} {incr round} {
    set hold [hold_mend_hold $end_pin]
    if {$hold >= $margin} {
      return $changes
    }
    set path_end [lindex [find_timing_paths -to $end_pin -path_delay min] 0]
    set trials {}
    foreach entry [hold_mend_path_cells $path_end] {
      lassign $entry inst out_pin
      set inst_name [get_full_name $inst]
      set master [get_name [get_property $inst liberty_cell]]
      foreach swap [hold_mend_swaps $inst] {
        # a cell kept by dont_touch refuses the swap
        if {[catch {replace_cell $inst_name $swap}]} {
          break
        }
        set gain [expr {[hold_mend_hold $end_pin] - $hold}]
        set room [hold_mend_setup_room $out_pin $group_worst $floor]
        replace_cell $inst_name $master
        lappend trials [list $gain $room swap $inst_name $swap $master]
      }
    }
    set load_pin [hold_mend_load_pin $path_end]
    if {$load_pin ne ""} {
      foreach buffer $buffers {
        if {[catch {insert_buffer -buffer_cell $buffer -load_pins $load_pin -buffer_name hold_mend \
            -net_name hold_mend_net} inst]} {
          break
        }
        set out_pin [get_pins -of_objects $inst -filter "direction == output"]
        set gain [expr {[hold_mend_hold $end_pin] - $hold}]
        set room [hold_mend_setup_room $out_pin $group_worst $floor]
        remove_buffers [list [get_full_name $inst]]
        lappend trials [list $gain $room buffer $buffer]
      }
    }

    set best {}
    set best_room -1e9
    set partial {}
    set partial_gain 0
    foreach trial $trials {
      lassign $trial gain room
      if {$room < 0 || $gain <= 0} {
        continue
      }
      if {$hold + $gain >= $margin} {
        if {$room > $best_room} {
          set best [lrange $trial 2 end]
          set best_room $room
        }
      } elseif {$gain > $partial_gain} {
        set partial [lrange $trial 2 end]
        set partial_gain $gain
      }
    }
    set change [expr {$best ne "" ? $best : $partial}]
    if {$change eq "" || ($best eq "" && $round == 2)} {
      break
    }
    if {[lindex $change 0] eq "swap"} {
      replace_cell [lindex $change 1] [lindex $change 2]
    } else {
      set inst [insert_buffer -buffer_cell [lindex $change 1] -load_pins $load_pin -buffer_name hold_mend \
        -net_name hold_mend_net]
      set change [list buffer [get_full_name $inst]]
    }
    lappend changes $change
  }
  if {[llength $changes] && [hold_mend_hold $end_pin] >= $margin} {
    return $changes
  }

  # not covered: every change is taken back
  foreach change [lreverse $changes] {
    if {[lindex $change 0] eq "swap"} {
      replace_cell [lindex $change 1] [lindex $change 3]
    } else {
      remove_buffers [list [lindex $change 1]]
    }
  }
  return {}
}

# ends under the margin by at most the limit, worst first; returns the ends left under it
proc mend_small_hold {margin limit {floor 0} {ends {}}} {
  set buffers $::kit(hold_buffers)
  set group_worst [hold_mend_group_worst]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
  } else {
    set ends [find_timing_paths -to $ends -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
  }
  set tried 0
  set left {}
  set left_pins {}
  set mended 0
  set swaps 0
  set inserted 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$margin - $slack > $limit} {
      lappend left_pins [get_property $path_end endpoint]
      continue
    }
    incr tried
    set end_pin [get_property $path_end endpoint]
    set changes [hold_mend_endpoint $end_pin $margin $group_worst $floor $buffers]
    if {[llength $changes] == 0} {
      lappend left_pins $end_pin
      lappend left [format "%s %.1f" [get_full_name $end_pin] $slack]
    } else {
      incr mended
      foreach change $changes {
        if {[lindex $change 0] eq "swap"} {
          incr swaps
        } else {
          incr inserted
        }
      }
    }
  }
  puts [format "hold mend: %d of %d ends under %.1f ps by at most %.1f ps mended, %d cells swapped, %d buffers added; %d ends left to hold repair" \
    $mended $tried $margin $limit $swaps $inserted [expr {[llength $ends] - $mended}]]
  if {[llength $left]} {
    puts "hold mend: not mended: [lrange $left 0 9][expr {[llength $left] > 10 ? { ...} : {}}]"
  }
  return $left_pins
}

# hold repair on the given ends alone: every other end within the window above the margin is
# held out of it, so that the repair pads no end that meets the margin
proc repair_hold_ends {pins margin {window 100}} {
  set others {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin + $window}]] {
    set pin [get_property $path_end endpoint]
    if {$pin ni $pins} {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    set_false_path -hold -to $others
  }
  unset_dont_use $::kit(hold_buffers)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use
  if {[llength $others]} {
    unset_path_exceptions -hold -to $others
  }
}
