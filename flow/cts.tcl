set stage_corners {SS FF}
set previous_stage place
source [file join [file dirname [info script]] open_stage.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers
census_begin cts $report_dir/cts_census.tsv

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

# the root of each clock's tree is its earliest ungated buffer
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit(clock_buffers)} {
    continue
  }
  foreach clock $clock_ports {
    if {![ungated_tap $inst $clock]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {![dict exists $roots $clock] || $arrival < [lindex [dict get $roots $clock] 1]} {
      dict set roots $clock [list [[$inst findITerm Y] getNet] $arrival]
    }
  }
}

# The register files of a clock hang on a small tree of their own: a trunk buffer at the middle
# of their clock pins drives a buffer at each macro's pins, which carry 50 fF. All macros then
# share one path from the clock port, and their leads differ only by the trunk's wires.
set macro_trees {}
dict for {inst nets} $macro_clocks {
  set clock [lindex $nets 0]
  if {$clock ni $clock_ports || [lsort -unique $nets] ne $clock} {
    error "cts: [$inst getName] is clocked from [lsort -unique $nets], not from a clock port"
  }
  dict lappend macro_trees $clock $inst
}
set macro_pins {}
set macro_trunks {}
set macro_buffers {}
dict for {clock insts} $macro_trees {
  set root_net [lindex [dict get $roots $clock] 0]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] connect $root_net
      lappend loads [get_pins [$inst getName]/$pin]
    }
    set box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set macro_pins $clock $loads
  set trunk_x [expr {double($sum_x) / [llength $insts] / $dbu}]
  set trunk_y [expr {double($sum_y) / [llength $insts] / $dbu}]
  set trunk [insert_buffer -buffer_cell $macro_tap_buffer -load_pins $loads -buffer_name macro_clock_trunk \
    -net_name macro_clock_trunk -location [list $trunk_x $trunk_y]]
  dict set macro_trunks $clock [$block findInst [get_full_name $trunk]]
  foreach inst $insts {
    set box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
    set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set buffer [insert_buffer -buffer_cell $macro_tap_buffer -buffer_name macro_clock -net_name macro_clock \
      -load_pins [lmap pin $macro_clock_pins {get_pins [$inst getName]/$pin}] -location [list $pin_x $pin_y]]
    dict set macro_buffers $inst [get_full_name $buffer]
  }
}
detailed_placement
estimate_parasitics -placement

# The trunk is fed either from the clock port's own net, as the root of the tree is, or from the
# root's output, and its size is one of the clock buffers. Of these, the pair whose measured mean
# lead comes nearest to macro_clock_lead is kept.
proc macro_leads {clock pins} {
  set registers [mean_register_arrival $clock]
  lmap pin $pins {expr {$registers - [get_property $pin arrival_max_rise]}}
}
dict for {clock trunk} $macro_trunks {
  set input [$trunk findITerm A]
  set port_net [[$block findBTerm $clock] getNet]
  set feeds [list $port_net [$input getNet]]
  set best ""
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach size $kit(clock_buffers) {
      replace_cell [$trunk getName] $size
      estimate_parasitics -placement
      set leads [macro_leads $clock [dict get $macro_pins $clock]]
      set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
      puts [format "cts: %s macro tree from %s through %s, lead %.1f to %.1f ps, mean %.1f ps" $clock \
        [$feed getName] $size [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean]
      if {$best eq "" || abs($mean - $macro_clock_lead) < abs([lindex $best 2] - $macro_clock_lead)} {
        set best [list $feed $size $mean]
      }
    }
  }
  lassign $best feed size
  $input disconnect
  $input connect $feed
  replace_cell [$trunk getName] $size
}

# each macro's own buffer is then sized to bring its lead nearest to macro_clock_lead, which
# evens out the trunk's wires
dict for {inst buffer} $macro_buffers {
  set clock [lindex [dict get $macro_clocks $inst] 0]
  set pins [lmap pin $macro_clock_pins {get_pins [$inst getName]/$pin}]
  set best ""
  foreach size $kit(clock_buffers) {
    replace_cell $buffer $size
    estimate_parasitics -placement
    set leads [macro_leads $clock $pins]
    set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    if {$best eq "" || abs($lead - $macro_clock_lead) < abs([lindex $best 1] - $macro_clock_lead)} {
      set best [list $size $lead]
    }
  }
  replace_cell $buffer [lindex $best 0]
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_stage_timing $report_dir/cts_tree_timing.rpt

# setup and limits; no rebuilt logic, as at placement
census_step "clock tree" clock
census_limits
repair_limits
census_step "electrical repair" electrical
repair_timing -setup -setup_margin $stage_margin_cts -skip_remap
census_step "setup repair" setup
detailed_placement

estimate_parasitics -placement
repair_hold
census_step "hold repair" hold
detailed_placement

# hold buffers at the ends of long paths take setup slack back, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin $stage_margin_cts -skip_remap
census_step "setup repair after hold" setup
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

# spread of the port registers about the mean arrival that the port budgets count from
set port_report [open $report_dir/cts_port_clock.rpt w]
foreach clock $clock_ports {
  set offsets {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in [concat $clock_ports $scan_enable]} {
      continue
    }
    foreach register [get_fanout -from $port -endpoints_only -only_cells] {
      set pin [get_pins -quiet [get_full_name $register]/CLK]
      if {[llength $pin] && [get_full_name [get_property $pin clocks]] eq $clock} {
        lappend offsets [expr {[get_property $pin arrival_max_rise] - [dict get $register_latency $clock]}]
      }
    }
  }
  set offsets [lsort -real $offsets]
  puts $port_report [format "%s: %d input port registers, arrival %.1f to %.1f ps about the mean of %.1f ps at SS" \
    $clock [llength $offsets] [lindex $offsets 0] [lindex $offsets end] [dict get $register_latency $clock]]
}
close $port_report
report_clock_skew -digits 1 >> $report_dir/cts_macro_clock.rpt

check_constraints $report_dir/check_setup_cts.rpt
report_stage_timing $report_dir/cts_timing.rpt $stage_margin_cts
report_design_area >> $report_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

write_db $build_dir/cts.odb
