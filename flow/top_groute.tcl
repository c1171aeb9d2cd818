source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $slice_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $slice_lib
read_db $result_dir/placed.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# the layer adjustment holds every layer to 75% of its tracks, so overflow
# here means the band is over its sizing rule
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -guide_file $result_dir/route.guide \
  -congestion_report_file $report_dir/groute_congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns > $report_dir/groute_tns.rpt
report_tns >> $report_dir/groute_tns.rpt
report_worst_slack -min >> $report_dir/groute_tns.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/groute_setup.rpt

write_db $result_dir/grouted.odb
