source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $build_dir/final.odb
source $rc_script

# extracted timing at SS and FF, from the written parasitics as sign-off reads them; the
# constraints are read once the tree is extracted, since the port budgets take their reference
# from it
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage_timing finish {slow fast}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/finish_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/finish_${corner}_hold.rpt
}
# worst slack across the slices' edges, which only the clock tree and the slices' views can move
set boundary [open $report_dir/finish_boundary.rpt w]
set slice_pins [get_pins [string map {%d *} $slice_pattern]/*]
foreach corner {slow fast} {
  foreach {label from to} [list \
    port_to_slice [all_inputs] $slice_pins \
    slice_to_port $slice_pins [all_outputs] \
    slice_to_top $slice_pins [all_registers -data_pins] \
    top_to_slice [all_registers -clock_pins] $slice_pins] {
    set line [format "%-5s %-14s" $corner $label]
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
      append line [format " %s %8.1f" $check [get_property [lindex $path 0] slack]]
    }
    puts $boundary $line
  }
}
close $boundary

report_clock_skew -include_internal_latency > $report_dir/finish_skew.rpt
report_clock_latency -include_internal_latency >> $report_dir/finish_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.rpt
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt
write_verilog $build_dir/final.v
