set stage_corners {SS FF}
set clock_tree_built 1
set previous_stage cts
source [file join [file dirname [info script]] open_stage.tcl]

# global route; overflow stops the stage
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $signal_layer_adjustment
global_route -guide_file $build_dir/route.guide -congestion_report_file $report_dir/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
read_constraints $sdc_file
report_stage_timing $report_dir/route_global_timing.rpt
# Setup repair here only mends. Left free, it resized cells on paths that met, for area, down
# to this stage's own margin, and so gave away the slack that the earlier stages kept for the
# wires still to come.
global_route -start_incremental
census_begin route $report_dir/route_census.tsv
census_limits
repair_limits
census_step "electrical repair" electrical
repair_timing -setup -setup_margin $stage_margin_route -skip_size_down -skip_vt_swap
census_step "setup repair" setup
repair_hold
census_step "hold repair" hold
repair_timing -setup -setup_margin $stage_margin_route -skip_size_down -skip_vt_swap
census_step "setup repair after hold" setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $report_dir/route_timing.rpt $stage_margin_route

# the kit has no antenna rules and no diode cell, so any violation stops the stage
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, see $report_dir/route_antennas.rpt"
}

detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $route_seed -verbose 1

# fill and decap in every gap of the rows
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt

# router checker afresh, fill included
set drc_report $report_dir/route_drc_final.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $markers violations after fill"
report_design_area

# database and DEF before any extraction
write_db $build_dir/route.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
