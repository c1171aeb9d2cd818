set stage_corners {SS FF}
set previous_stage scan
source [file join [file dirname [info script]] open_stage.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers

# the fast libraries warn on the first timing, which would read as a gap in the constraints
report_worst_slack
check_constraints $report_dir/check_setup_scan.rpt

# global placement, timing driven
census_begin place $report_dir/place_census.tsv
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$place_global_options
census_step "global placement" placement

# spare cells for a metal-only ECO, placed on the global placement and legalized with the rest
if {[info exists spare_mix] && [llength $spare_mix]} {
  place_spares
  census_step spares spares
}

# a buffer at every port, electrical repair, setup repair, legal placement
buffer_ports
census_step buffer_ports ports

# Each port keeps its buffer through every later repair, which may still size it. Repair used to
# take some away, and the ECO stage put them back once no earlier stage could time them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni [concat $clock_ports $port_buffer_skip]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
census_limits
repair_limits
census_step "electrical repair" electrical
detailed_placement
estimate_parasitics -placement
# Setup repair sizes and buffers but rebuilds no logic. Its rebuilt cones grew the cell area
# by up to 2% in one step, which the 52% utilization of the routed slice cannot take, and sizing
# and buffering alone meet the margin here.
if {[llength $place_opt_config]} {
  set_opt_config {*}$place_opt_config
}
repair_timing -setup -setup_margin $stage_margin_place -skip_remap
census_step "setup repair" setup
detailed_placement

# hold of the input ports alone, against the tree still to come
estimate_parasitics -placement
set_false_path -hold -from [all_registers]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_allowance}] [all_clocks]
repair_hold
census_step "input hold repair" hold
unset_path_exceptions -hold -from [all_registers]
read_constraints $sdc_file
detailed_placement
improve_placement -random_seed $place_seed

# the port registers held since the scan stage are left to the legalizer from here on
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# new buffers on the supplies, every supply pin joined
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# placed timing at SS with ideal clocks
estimate_parasitics -placement
check_constraints $report_dir/check_setup_place.rpt
report_stage_timing $report_dir/place_timing.rpt $stage_margin_place
set timing_report $report_dir/place_paths.rpt
report_design_area > $timing_report
foreach clock $clock_ports {
  report_checks -path_group $clock -path_delay max -fields {slew capacitance fanout} -digits 1 >> $timing_report
}

# the table reads: the worst path from each kind of macro, and the worst that closes its
# read-modify-write loop at a register whose value is written back
foreach {table pattern} [list count $count_pattern throttle $throttle_pattern delay $delay_pattern] {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [regexp $pattern [$inst getName]]} {
      lappend macros [$inst getName]
    }
  }
  set read_pins [get_pins -of_objects [get_cells $macros] -filter "direction == output"]
  set write_pins [get_pins -of_objects [get_cells $macros] -filter "name =~ wdata_in*"]
  set loop_ends {}
  foreach register [get_fanin -to $write_pins -startpoints_only -only_cells] {
    if {[get_property $register is_macro]} {
      continue
    }
    lappend loop_ends [get_pins -of_objects $register -filter "name == D"]
  }
  set channel [open $timing_report a]
  puts $channel "\n$table read"
  close $channel
  report_checks -through $read_pins -path_delay max -fields {slew capacitance fanout} -digits 1 >> $timing_report
  set channel [open $timing_report a]
  puts $channel "\n$table loop"
  close $channel
  if {[llength $loop_ends] > 0} {
    report_checks -through $read_pins -to $loop_ends -path_delay max -fields {slew capacitance fanout} -digits 1 >> $timing_report
  } else {
    set channel [open $timing_report a]
    puts $channel "no register that takes the read is written back"
    close $channel
  }
}
report_checks -path_delay max -group_path_count 200 -slack_max 0 -digits 1 > $report_dir/place_failing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

# congestion from a trial global route, once the database is written, so that it keeps no routes
set_global_routing_layer_adjustment $routing_layers $signal_layer_adjustment
with_output_to_variable congestion {
  global_route -allow_congestion -congestion_report_file $report_dir/place_congestion_areas.rpt
}
puts -nonewline $congestion
set channel [open $report_dir/place_congestion.rpt w]
puts -nonewline $channel $congestion
close $channel
