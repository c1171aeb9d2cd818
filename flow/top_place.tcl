source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $threads

read_views
read_libraries {slow fast}
read_db $result_dir/scan.odb
read_sdc $sdc_file

# scan_en is left free while the layout is built, so that its tree is repaired for slew and the
# shift paths for hold, which the case analysis of function mode would hide
unset_case_analysis [get_ports $scan_enable]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# the slices stay where the floorplan put them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The west block's logic keeps a free site on each side of every cell. Packed, its upper part
# sent the detailed route of the register read-back mux up to M7 through via stacks where the
# global route had stayed low, and those paths came out 30 to 42 ps slower than the estimate.
set west_cells {}
foreach inst [$block getInsts] {
  foreach pattern $west_patterns {
    if {[regexp $pattern [$inst getName]]} {
      lappend west_cells [$inst getName]
      break
    }
  }
}
set_placement_padding -instances [get_cells $west_cells] -left 1 -right 1

census_begin place $report_dir/place_census.tsv
global_placement -timing_driven -density $place_density {*}$place_global_options
census_step "global placement" placement

# The regions place the logic. Cells added later belong to none, and the legalizer would keep
# them out of every region, far from the nets that they serve, so the regions end here.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# every port gets a buffer of its own, in the north rows, the band or the west block beside it
buffer_ports -buffer_cell $port_buffer
census_step buffer_ports ports

# A port wired straight to a slice pin needs no buffer of the top's own, because the slice buffers
# every pin at its edge and the wire between the two is a few microns long.
if {!$port_buffers_to_slices} {
  set removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set nets [list [census_input_net $inst] [census_output_net $inst]]
    set slice_pins 0
    set other_pins 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          incr slice_pins
        } else {
          incr other_pins
        }
      }
    }
    if {$slice_pins == 1 && $other_pins == 0} {
      lappend removed [$inst getName]
    }
  }
  if {[llength $removed]} {
    remove_buffers $removed
  }
  puts "place: [llength $removed] port buffers between a port and a slice pin taken out"
}
estimate_parasitics -placement
census_limits
repair_design
census_step "electrical repair" electrical
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $stage_margin_place
census_step "setup repair" setup
detailed_placement

# hold of the input ports alone, against the tree still to come
estimate_parasitics -placement
set_false_path -hold -from [all_registers]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_allowance}] [all_clocks]
repair_top_hold place
census_step "input hold repair" hold
unset_path_exceptions -hold -from [all_registers]
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable]
detailed_placement
check_placement -verbose
global_connect

# placed timing, ideal clocks
estimate_parasitics -placement
report_design_area
report_stage_timing place slow
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db $result_dir/placed.odb
write_def $result_dir/placed.def
