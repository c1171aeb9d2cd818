set previous_stage ""
source [file join [file dirname [info script]] open_stage.tcl]
check_constraints $report_dir/check_setup_netlist.rpt

# outline
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# macros by master and name
set count {}
set throttle {}
set delay {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [$inst getName]
  if {[regexp $delay_pattern $name]} {
    lappend delay $name
  } elseif {[regexp $lane_pattern $name -> lane] && [regexp $count_pattern $name]} {
    dict set count $lane $name
  } elseif {[regexp $lane_pattern $name -> lane] && [regexp $throttle_pattern $name]} {
    dict set throttle $lane $name
  } else {
    error "floorplan: macro $name fits no table"
  }
}
set delay [lsort -dictionary $delay]
if {[dict size $count] != $lane_count || [dict size $throttle] != $lane_count || [llength $delay] != 2} {
  error "floorplan: expected $lane_count count, $lane_count throttle and 2 delay macros, found\
    [dict size $count], [dict size $throttle] and [llength $delay]"
}

# stack heights from the top of the core down
set count_height [expr {double([[[$block findInst [dict get $count 0]] getMaster] getHeight]) / $dbu}]
set throttle_height [expr {double([[[$block findInst [dict get $throttle 0]] getMaster] getHeight]) / $dbu}]
set delay_height [expr {double([[[$block findInst [lindex $delay 0]] getMaster] getHeight]) / $dbu}]
set throttle_y [expr {floor(($core_ury - $north_strip - $throttle_height) / $macro_y_grid) * $macro_y_grid}]
set count_y [expr {floor(($throttle_y - $stack_gap - $count_height) / $macro_y_grid) * $macro_y_grid}]
set delay_y [expr {floor(($count_y - $delay_gap - $delay_height) / $macro_y_grid) * $macro_y_grid}]

# every lane's stack sits at the east side of its column with its pins west (R0), facing the
# lane's logic; mirrored 128x64 macros left the router with spacing faults at their pins
set lane_width [expr {$lane_sites * $site_width}]
set placements {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set column_llx [expr {$core_llx + $lane * $lane_width}]
  foreach {table y} [list $count $count_y $throttle $throttle_y] {
    set name [dict get $table $lane]
    set width [[[$block findInst $name] getMaster] getWidth]
    lappend placements $name [expr {$column_llx + $lane_width - double($width) / $dbu}] $y R0
  }
}

# delay pair back to back on the middle line, below the stacks of lanes 1 and 2
set middle_x [expr {$core_llx + $core_width / 2.0}]
set width [[[$block findInst [lindex $delay 0]] getMaster] getWidth]
lappend placements [lindex $delay 0] [expr {$middle_x - double($width) / $dbu}] $delay_y R0
lappend placements [lindex $delay 1] $middle_x $delay_y MY

foreach {name x y orient} $placements {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# macro legality
set core [$block getCoreArea]
set boxes {}
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [$tech getManufacturingGrid] != 0} {
      error "floorplan: $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "floorplan: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows stop short of each macro, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# channels at the pin edges are kept free by global placement and left to hold buffers
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  set y0 [expr {double([$box yMin]) / $dbu - $macro_row_halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $macro_row_halo}]
  if {$orient eq "MY"} {
    set x0 [expr {double([$box xMax]) / $dbu + $macro_row_halo}]
    set x1 [expr {$x0 + $pin_channel}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $macro_row_halo}]
    set x0 [expr {$x1 - $pin_channel}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

report_design_area
write_db $build_dir/floorplan.odb
