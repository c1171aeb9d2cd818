set previous_stage pdn
source [file join [file dirname [info script]] open_stage.tcl]

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set middle_x [expr {$core_llx + $core_width / 2.0}]
set band_llx [expr {$middle_x - $band_width / 2.0}]
set band_urx [expr {$middle_x + $band_width / 2.0}]
set lane_width [expr {$lane_sites * $site_width}]

# clocks at the middle of the south edge
# each on the M5 track nearest to 0.48 um off the middle line, since a pin off its track
# leaves the router a wire off the grid, and inside the die like every other pin, so that the
# abstract can leave its edge open
set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_v]] getGridX]
foreach port $clock_ports offset {-0.48 0.48} {
  set target [expr {round(($middle_x + $offset) * $dbu)}]
  set x [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($x - $target)} {
      set x $track
    }
  }
  place_pin -pin_name $port -layer $pin_layer_v -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
}

# lane pins above and below their column
set north [dict create]
set south [dict create]
set band {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> port bit]} {
    set port $name
    set bit 0
  }
  if {[dict exists $north_lane_ports $port]} {
    dict lappend north [expr {$bit / [dict get $north_lane_ports $port]}] $name
  } elseif {[dict exists $south_lane_ports $port]} {
    dict lappend south [expr {$bit / [dict get $south_lane_ports $port]}] $name
  } else {
    lappend band $name
  }
}

# the band pins take the middle of the south edge, so lanes 1 and 2 keep their outer part
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x0 [expr {$core_llx + $lane * $lane_width + 0.5}]
  set x1 [expr {$core_llx + ($lane + 1) * $lane_width - 0.5}]
  set_io_pin_constraint -pin_names [dict get $north $lane] -region top:$x0-$x1
  if {$lane == 1} {
    set x1 [expr {$band_llx - 0.5}]
  } elseif {$lane == 2} {
    set x0 [expr {$band_urx + 0.5}]
  }
  set_io_pin_constraint -pin_names [dict get $south $lane] -region bottom:$x0-$x1
}
set_io_pin_constraint -pin_names $band -region bottom:$band_llx-$band_urx
exclude_io_pin_region -region left:* -region right:*

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

write_db $build_dir/pins.odb
