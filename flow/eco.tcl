set stage_corners {SS FF}
set clock_tree_built 1
set previous_stage route
source [file join [file dirname [info script]] open_stage.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $signal_layer_adjustment

# extracted timing of the routed slice; the port budgets are read again, because they follow
# the clock arrival on the extracted tree
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
read_constraints $sdc_file
report_stage_timing $report_dir/eco_before_timing.rpt
set setup_slack [worst_slack -max -corner SS]
set hold_slack [tcl::mathfunc::min [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at SS and FF" $setup_slack $hold_slack]

# input ports whose net reaches logic without a buffer: timing repair can take a port's
# buffer away, and every port that switches needs one in front of its logic
set bare_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL"
      || [$bterm getName] in $port_buffer_skip} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set buffered 0
    foreach pattern $port_buffer_masters {
      if {[string match $pattern $master]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend bare_nets [$net getName]
      break
    }
  }
}
puts "eco: [llength $bare_nets] input ports without a buffer: $bare_nets"

# nothing fails, hold keeps its floor and every port has its buffer: the routed database
# stands as it is, and final.odb and final.def stay those of the route
if {$setup_slack >= 0 && $hold_slack >= $hold_floor && [llength $bare_nets] == 0} {
  puts "eco: no violation, nothing changed"
  file copy -force $report_dir/eco_before_timing.rpt $report_dir/eco_timing.rpt
  file delete -force $report_dir/eco_drc.rpt $report_dir/eco_check_placement.rpt
  write_db $build_dir/eco.odb
} else {
  # repair with the extracted wires in place, then route what changed
  remove_fillers
  global_route -start_incremental
  census_begin eco $report_dir/eco_census.tsv
  foreach net_name $bare_nets {
    [$block findNet $net_name] setDoNotTouch 0
    insert_buffer -buffer_cell $port_buffer_cell -net $net_name -buffer_name port_buffer \
      -net_name port_net
  }
  census_step "port buffers" ports
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  census_step "setup repair" setup
  if {$hold_slack < $hold_floor} {
    repair_hold
  }
  census_step "hold repair" hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -verbose 1
  filler_placement $fill_cells
  global_connect
  check_supplies
  check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

  write_db $build_dir/eco.odb
  write_db $build_dir/final.odb
  write_def $build_dir/final.def

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
  read_constraints $sdc_file
  report_stage_timing $report_dir/eco_timing.rpt
}
