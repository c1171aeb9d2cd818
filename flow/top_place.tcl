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
set_placement_padding -instances [get_cells $west_cells] -left $west_padding -right $west_padding

# The router's own repair of nets that neighbours may disturb sharpens the edges of every net into
# or over a slice to about 70 ps. No limit of the constraints asks for it and sign-off times no
# crosstalk, so where the settings end it the database keeps that from here on. The command is
# the router's own and stands in its hook file.
if {!$noise_cures} {
  source $::env(PNR_HOOKS)
  disable_noise_repair
}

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

# spare cells for a metal-only ECO, placed on the global placement and legalized with the rest
if {[info exists spare_mix] && [llength $spare_mix]} {
  place_spares
  census_step spares spares
}

# Repeaters of the band's long nets, planned once: from each driver towards its loads, one every
# band_repeater_spacing along the band, each driving the loads beyond it and the next repeater,
# and the driver itself sized up to drive the first stretch. Left to the placer and the repairs,
# the hops between pipe stages took one to three buffers each, as the estimates of one step and
# the global routes of the next saw the wire, and electrical repair put a buffer behind every
# weak driver of a planned net.
if {$band_repeater_spacing > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($band_repeater_spacing * $dbu)}]
  set threshold [expr {round($band_net_length * $dbu)}]
  set planned 0
  set planned_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set clock_net 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$clock_net || $driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach side {1 -1} {
      set far {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {$side * ($x - $driver_x)}]
        if {$distance > 0} {
          lappend far [list $distance $iterm]
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set far [lsort -real -index 0 -decreasing $far]
      set reach [lindex $far 0 0]
      if {$reach <= $threshold} {
        continue
      }
      # repeaters from the far end back to the driver
      set count [expr {int(ceil(double($reach) / $spacing)) - 1}]
      set next_input {}
      for {set index $count} {$index >= 1} {incr index -1} {
        set position [expr {$index * $spacing}]
        set pins $next_input
        while {[llength $far] && [lindex $far 0 0] > $position} {
          lappend pins [sta::db_to_sta_pin [lindex $far 0 1]]
          set far [lrange $far 1 end]
        }
        set x [expr {double($driver_x + $side * $position) / $dbu}]
        set repeater [insert_buffer -buffer_cell $band_repeater_cell -load_pins $pins -location [list $x [expr {double($driver_y) / $dbu}]] \
          -buffer_name band_repeater -net_name band_net]
        set next_input [get_pins -of_objects $repeater -filter "direction == input"]
        incr planned
      }
      incr planned_nets
      set sized($driver) 1
    }
  }
  # the strongest cell of the driver's function within the area ratio
  set upsized 0
  foreach driver [array names sized] {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set sta_inst [sta::db_inst_to_sta $inst]
    set cell [get_property $sta_inst liberty_cell]
    set area [get_property $cell area]
    set best [get_name $cell]
    set best_area $area
    foreach other [sta::find_equiv_cells $cell] {
      set other_area [get_property $other area]
      if {![get_property $other dont_use] && $other_area > $best_area && $other_area <= $band_driver_area_ratio * $area} {
        set best [get_name $other]
        set best_area $other_area
      }
    }
    if {$best ne [get_name $cell]} {
      replace_cell [get_full_name $sta_inst] $best
      incr upsized
    }
  }
  array unset sized
  puts "place: $upsized drivers of planned nets sized up"
  puts "place: $planned repeaters planned on $planned_nets long nets of the band"
  census_step "band repeaters" electrical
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
