set stage_corners {SS FF}
set previous_stage place
source [file join [file dirname [info script]] open_stage.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers

# register file clocks off the tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    dict lappend macro_clocks $inst [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] register files taken off the clock"

# register trees of both clocks
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $kit(clock_buffers) -root_buf $kit(clock_root_buffer) -max_skew $clock_skew_limit
detailed_placement
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt

# a tap is the output of a tree buffer that the clock port reaches through buffers alone,
# so no clock gate lies between the root and a register file
proc ungated_tap {inst port} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# mean clock arrival at the registers of a clock, at SS
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
foreach clock $clock_ports {
  dict set register_latency $clock [mean_register_arrival $clock]
}

# taps of the ungated tree of each register file's clock, with their arrival and place
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit(clock_buffers)} {
    continue
  }
  set output [$inst findITerm Y]
  foreach clock $clock_ports {
    if {[ungated_tap $inst $clock]} {
      set pin [get_pins [$inst getName]/Y]
      lassign [$inst getLocation] x y
      dict lappend taps $clock [list [$output getNet] [get_property $pin arrival_max_rise] $x $y]
    }
  }
}

# the nearest tap that is no later than the target, else the earliest; a tap takes two
# register files at most, because each brings a long wire that slows the tap and the
# registers behind it, and the root four, since it slows all registers alike but eight
# broke the slew limit there
set tap_use {}
proc nearest_tap {clock target x y} {
  set best ""
  set best_distance ""
  set earliest ""
  set root_arrival [tcl::mathfunc::min {*}[lmap tap [dict get $::taps $clock] {lindex $tap 1}]]
  foreach tap [dict get $::taps $clock] {
    lassign $tap net arrival tap_x tap_y
    set limit [expr {$arrival > $root_arrival ? 2 : 4}]
    if {[dict exists $::tap_use $net] && [dict get $::tap_use $net] >= $limit} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$arrival <= $target && ($best_distance eq "" || $distance < $best_distance)} {
      set best_distance $distance
      set best $net
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest $tap
    }
  }
  if {$best eq ""} {
    set best [lindex $earliest 0]
  }
  dict incr ::tap_use $best
  return $best
}

# each register file gets a buffer at its clock pins, which carry 50 fF, fed from a tap early
# in the tree; the buffer and its wires take the delay of the setting first and that of the
# timer in the second round
set macro_buffers {}
set port_box [[lindex [[$block findBTerm [lindex $clock_ports 0]] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set by_distance {}
dict for {inst nets} $macro_clocks {
  set box [$inst getBBox]
  lappend by_distance [list $inst [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x)}]]
}
# the macros furthest from the clock ports choose first, so the root is left to them
foreach entry [lsort -real -decreasing -index 1 $by_distance] {
  set inst [lindex $entry 0]
  set nets [dict get $macro_clocks $inst]
  set clock [lindex $nets 0]
  if {$clock ni $clock_ports || [lsort -unique $nets] ne $clock} {
    error "cts: [$inst getName] is clocked from [lsort -unique $nets], not from a clock port"
  }
  set pin_box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set target [expr {[dict get $register_latency $clock] - $macro_clock_lead - $macro_tap_delay}]
  set tap [nearest_tap $clock $target $pin_x $pin_y]
  set loads {}
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] connect $tap
    lappend loads [get_pins [$inst getName]/$pin]
  }
  set buffer [insert_buffer -buffer_cell $macro_tap_buffer -load_pins $loads -buffer_name macro_clock \
    -net_name macro_clock -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
  dict set macro_buffers $inst [list $clock [$block findInst [get_full_name $buffer]] $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# the long wires on the taps move the registers too, so the second round aims at their new mean
foreach clock $clock_ports {
  dict set register_latency $clock [mean_register_arrival $clock]
}
dict for {inst entry} $macro_buffers {
  lassign $entry clock buffer pin_x pin_y
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set tap_arrival ""
  foreach candidate [dict get $taps $clock] {
    if {[lindex $candidate 0] eq $tap} {
      set tap_arrival [lindex $candidate 1]
    }
  }
  set pin_arrival [get_property [get_pins [$inst getName]/[lindex $macro_clock_pins 0]] arrival_max_rise]
  set target [expr {[dict get $register_latency $clock] - $macro_clock_lead - ($pin_arrival - $tap_arrival)}]
  dict incr tap_use $tap -1
  set new_tap [nearest_tap $clock $target $pin_x $pin_y]
  if {$new_tap ne $tap} {
    $input disconnect
    $input connect $new_tap
  }
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_stage_timing $report_dir/cts_tree_timing.rpt

# setup and limits
repair_limits
repair_timing -setup -setup_margin $stage_margin_cts
detailed_placement

estimate_parasitics -placement
repair_hold
detailed_placement

# hold buffers at the ends of long paths take setup slack back, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin $stage_margin_cts
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt

# new cells on the supplies
global_connect
check_supplies

# scan_en stays a buffer tree within the fanout limit
set enable_nets [list [[$block findBTerm $scan_enable] getNet]]
set widest 0
while {[llength $enable_nets]} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "cts: widest net of the $scan_enable tree drives $widest pins"
if {$widest > 32} {
  error "cts: the $scan_enable tree has a net of $widest loads"
}

# lead of each register file over the registers of its clock
estimate_parasitics -placement
foreach clock $clock_ports {
  dict set register_latency $clock [mean_register_arrival $clock]
}
set lead_report [open $report_dir/cts_macro_clock.rpt w]
dict for {inst nets} $macro_clocks {
  set clock [lindex $nets 0]
  foreach pin $macro_clock_pins {
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    set lead [expr {[dict get $register_latency $clock] - $arrival}]
    puts $lead_report [format "%-45s %-4s arrival %6.1f ps  lead %5.1f ps" [$inst getName] $pin $arrival $lead]
  }
}
dict for {clock latency} $register_latency {
  puts $lead_report [format "%s: mean register arrival %.1f ps at SS" $clock $latency]
}
close $lead_report
report_clock_latency -digits 1 >> $report_dir/cts_macro_clock.rpt
report_clock_skew -digits 1 >> $report_dir/cts_macro_clock.rpt

check_constraints $report_dir/check_setup_cts.rpt
report_stage_timing $report_dir/cts_timing.rpt $stage_margin_cts
report_design_area >> $report_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

write_db $build_dir/cts.odb
