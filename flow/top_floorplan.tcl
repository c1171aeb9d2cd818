source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_views
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

# outline from the slice row
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster $slice_cell]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set slice_x0 [snap_up [expr {$core_margin + $west_width + $channel}] $slice_grid_x]
set slice_pitch [expr {round(($slice_width + $channel) / $slice_grid_x) * $slice_grid_x}]
set slice_y [expr {$core_margin + $band_height}]
set slice_x_last [expr {$slice_x0 + ($slice_count - 1) * $slice_pitch}]
set core_x1 [snap_up [expr {$slice_x_last + $slice_width + $channel}] 0.054]
set slice_top [expr {$slice_y + $slice_height}]
set north_y0 [expr {$core_margin + [snap_up [expr {$slice_top + $slice_halo_y - $core_margin}] $row_height]}]
set core_y1 [expr {$north_y0 + $north_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set west_x1 [expr {$slice_x0 - $channel}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# slices, west to east
for {set index 0} {$index < $slice_count} {incr index} {
  set name [format $slice_pattern $index]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "slice instance $name not found"
  }
  set x [expr {$slice_x0 + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set slice_channel [expr {$slice_pitch - $slice_width}]
puts [format "die %.3f x %.3f um, slices from x %.3f at pitch %.3f, channel %.3f um" \
  $die_x1 $die_y1 $slice_x0 $slice_pitch $slice_channel]

# rows only in the band, the west block and the north rows of the port buffers
cut_rows -halo_width_x $channel -halo_width_y $slice_halo_y -row_min_width $channel
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $channel -halo_width_y $slice_halo_y

set band_y1 [expr {$slice_y - $slice_halo_y}]
create_blockage -region [list $west_x1 $band_y1 $core_x1 [expr {$slice_top + $slice_halo_y}]]

# regions: a band segment under each slice above the trunk rows, the west block.
# cells of no region (trees, repair buffers) can only use rows outside the
# regions, so the trunk rows along the south edge stay free
proc make_region {block name box} {
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

set trunk_y1 [expr {$core_margin + $trunk_height}]
set groups {}
for {set index 0} {$index < $slice_count} {incr index} {
  set x [expr {$slice_x0 + $index * $slice_pitch}]
  set x0 [expr {$index == 0 ? $west_x1 : $x - $slice_channel / 2.0}]
  set x1 [expr {$index == $slice_count - 1 ? $core_x1 : $x + $slice_width + $slice_channel / 2.0}]
  dict set groups $index [make_region $block band_$index [list $x0 $trunk_y1 $x1 $band_y1]]
}
set west_group [make_region $block west [list $core_margin $core_margin $west_x1 $core_y1]]

set owner [dict create]
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $pipe_pattern $name -> index]} {
    dict set owner $name band_$index
    continue
  }
  set found 0
  foreach pattern $west_patterns {
    if {[regexp $pattern $name]} {
      dict set owner $name west
      set found 1
      break
    }
  }
  if {!$found} {
    lappend loose $inst
  }
}

# a flat netlist names only its registers, so unnamed logic follows the
# group that most of its neighbours belong to
for {set pass 0} {$pass < 4 && [llength $loose] > 0} {incr pass} {
  set still {}
  foreach inst $loose {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [[$other getInst] getName]
        if {[dict exists $owner $peer]} {
          dict incr votes [dict get $owner $peer]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set owner [$inst getName] $best
  }
  set loose $still
}

set members [dict create]
dict for {name group} $owner {
  set inst [$block findInst $name]
  if {$group == "west"} {
    $west_group addInst $inst
  } else {
    [dict get $groups [string range $group 5 end]] addInst $inst
  }
  dict incr members $group
}
puts "region members: $members, free [llength $loose]"
if {[dict size $members] < $slice_count + 1} {
  error "some band stages have no cells: check pipe_pattern"
}

report_design_area
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
