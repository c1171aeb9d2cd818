source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $build_dir/final.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# The extracted parasitics are read back as annotations, as sign-off reads them, and stay in
# force through the incremental global route, whose own estimates would give other slacks. The
# port budgets take their reference from the extracted tree.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $result_dir/eco_before.spef
read_spef $result_dir/eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical_faults [regexp {VIOLATED|violat} $electrical]
puts [format "eco: setup %.1f ps, hold %.1f ps, electrical faults %d" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical_faults]

# a clean layout whose hold keeps its floor is left as it is
if {$setup_slack >= 0 && $hold_slack * 1e12 >= $hold_floor && !$electrical_faults} {
  puts "eco: nothing to repair"
  report_stage_timing eco {slow fast}
  exit
}

# a round on the routed top: repair on extracted wires, then route the touched nets again
unset_case_analysis [get_ports $scan_enable]
remove_fillers
global_route -start_incremental
census_begin eco $report_dir/eco_census.tsv
census_limits
repair_design
census_step "electrical repair" electrical
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_vt_swap
census_step "setup repair" setup
repair_top_hold eco
census_step "hold repair" hold
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1

write_db $build_dir/final.odb
write_def $build_dir/final.def

extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $result_dir/eco_after.spef
read_spef $result_dir/eco_after.spef
report_stage_timing eco {slow fast}
