source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $result_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use

# Long nets along the band take the spacing of a non-default rule where the settings give one,
# so that their coupling to packed neighbours stays near what the per-layer rc assumes.
if {$band_net_spacing ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band_top [expr {round(($core_margin + $band_height) * $dbu)}]
  set band_long [expr {round($band_net_length * $dbu)}]
  create_ndr -name band_spacing -spacing $band_net_spacing
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[tcl::mathfunc::max {*}$ys] < $band_top && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $band_long} {
      assign_ndr -ndr band_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "groute: $spaced band nets over $band_net_length um take the rule band_spacing"
}

# the layer adjustment holds every layer to 75% of its tracks, so overflow
# here means the band is over its sizing rule
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -guide_file $result_dir/route.guide \
  -congestion_report_file $report_dir/groute_congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_timing groute_before_repair {slow fast}

# repair on global-route wires; the routes of the cells it touches are redone. Setup repair
# only mends, because resizing for area on paths that met gave away the slack that the earlier
# stages kept for the wires still to come.
global_route -start_incremental
census_begin groute $report_dir/groute_census.tsv
set kept [reset_broadcast $reset_broadcast_kept]
if {[llength $kept]} {
  set_dont_touch $kept
  puts "groute: [llength $kept] nets and buffers of the reset broadcast kept as placed"
}
census_limits
repair_design
census_step "electrical repair" electrical
repair_timing -setup -setup_margin $stage_margin_route -skip_size_down -skip_vt_swap
census_step "setup repair" setup
# The global routes clock the band's registers 20 to 30 ps later at FF than extraction does, and
# those are the registers that the output ports' budgets count from. Where the tree stage has
# put in the outputs' hold, they are left out here, and the ECO stage mends them on extraction.
if {$output_hold_allowance > 0} {
  set_false_path -hold -to [all_outputs]
}
repair_top_hold groute
census_step "hold repair" hold
if {$output_hold_allowance > 0} {
  unset_path_exceptions -hold -to [all_outputs]
}
if {[llength $kept]} {
  unset_dont_touch $kept
}
detailed_placement
global_route -end_incremental -guide_file $result_dir/route.guide \
  -congestion_report_file $report_dir/groute_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing groute {slow fast}
report_clock_skew -include_internal_latency > $report_dir/groute_skew.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

write_db $result_dir/grouted.odb
write_def $result_dir/grouted.def
