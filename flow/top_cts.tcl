source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $result_dir/placed.odb
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
census_begin cts $report_dir/cts_census.tsv

# Each slice's Liberty view gives its own insertion delay as a clock tree path, and the tree
# builder counts it at the slice's clock pin, so the top's registers are clocked about as late
# as the registers inside the slices. Trunks run east and west along the band from the clock
# ports in the middle of the south edge.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
detailed_placement

# port budgets follow the mean arrival at the top's registers once the tree stands
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_before_repair {slow fast}

# setup at SS, then hold at SS and FF with the delay cells freed
census_step "clock tree" clock
census_limits
repair_design
census_step "electrical repair" electrical
repair_timing -setup -setup_margin $stage_margin_cts
census_step "setup repair" setup
repair_top_hold cts
census_step "hold repair" hold

# An output's hold budget counts from the clock arrival at the band's registers. Placement wires
# read the egress outputs' hold up to 18 ps above extraction, and global routes 20 to 30 ps
# below it, so the outputs get their hold here, 20 ps over the margin, before the tree stage's
# figures are taken. The global-route stage then leaves them out, and the ECO stage mends what
# extraction still finds.
if {$output_hold_allowance > 0} {
  set output_margin [expr {$hold_margin + $output_hold_allowance}]
  mend_small_hold $output_margin $output_margin 0 [all_outputs]
}
census_step "output hold mend" hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts {slow fast}
report_clock_skew -include_internal_latency > $report_dir/cts_skew.rpt
report_clock_latency -include_internal_latency >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

write_db $result_dir/cts.odb
write_def $result_dir/cts.def
