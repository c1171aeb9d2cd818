source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $slice_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $slice_lib
read_db $result_dir/pins.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# the slices stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# placed timing, ideal clocks
estimate_parasitics -placement
report_design_area
report_tns > $report_dir/place_tns.rpt
report_wns >> $report_dir/place_tns.rpt
report_worst_slack -max >> $report_dir/place_tns.rpt
report_worst_slack -min >> $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_clock_min_period >> $report_dir/place_tns.rpt

write_db $result_dir/placed.odb
write_def $result_dir/placed.def
