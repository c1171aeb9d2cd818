source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $result_dir/grouted.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use

# signals up to M7; M8 and M9 hold the grid alone
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -guide_file $result_dir/final.guide \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# ASAP7's technology LEF has no antenna rules, so the check must find nothing
check_antennas -report_file $report_dir/route_antenna.rpt

# fillers go in before the detailed route, so that the router sees every row filled
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def

# routed timing on extracted wires, read back from the written parasitics as sign-off reads them
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $result_dir/route.spef
read_spef $result_dir/route.spef
report_stage_timing route {slow fast}
report_clock_skew -include_internal_latency > $report_dir/route_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
