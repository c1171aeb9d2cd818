source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_views
read_db $result_dir/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# bits of each top port per slice, and the slice pin that a bit lands on
set per_slice {
  req_valid 4 req_data 128 req_ready 4 gnt_valid 4 gnt_pace 4 gnt_dest 40 gnt_stamp 64
  ack_valid 4 ack_data 128 ack_ready 4 scan_in 5 scan_out 5
}
set slice_chains [expr {$slice_count * 5}]

set west_ports {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit] || ![dict exists $per_slice $base]
      || ($base in {scan_in scan_out} && $bit >= $slice_chains)} {
    lappend west_ports $name
    continue
  }
  set width [dict get $per_slice $base]
  set slice [$block findInst [format $slice_pattern [expr {$bit / $width}]]]
  set iterm [$slice findITerm "$base\[[expr {$bit % $width}]\]"]
  if {$iterm == "NULL"} {
    error "no slice pin for port $name"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slice_mid [expr {([[$slice getBBox] yMin] + [[$slice getBBox] yMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) > $slice_mid ? $die_y1 : 0.0}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "slice-aligned pins: $placed"

# clocks at the middle of the south edge, in the channel nearest the centre
set middle [expr {$die_x1 / 2.0}]
set best ""
for {set index 1} {$index < $slice_count} {incr index} {
  set west_edge [[[$block findInst [format $slice_pattern [expr {$index - 1}]]] getBBox] xMax]
  set east_edge [[[$block findInst [format $slice_pattern $index]] getBBox] xMin]
  set centre [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
  if {$best == "" || abs($centre - $middle) < abs($best - $middle)} {
    set best $centre
  }
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$best - $clock_pin_gap / 2}] 0] -force_to_die_boundary
place_pin -pin_name egr_clk -layer $pin_layer_vertical -location [list [expr {$best + $clock_pin_gap / 2}] 0] -force_to_die_boundary

# configuration, responses, resets, scan enable and the top's chains on the west edge
set order {cfg_valid cfg_data cfg_ready rsp_valid rsp_data rsp_ready rst_n egr_rst_n scan_en scan_in scan_out}
set west_sorted {}
foreach base $order {
  set bits {}
  foreach name $west_ports {
    if {$name == $base || [regexp "^$base\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend bits [list $name [expr {$name == $base ? -1 : $bit}]]
    }
  }
  foreach item [lsort -integer -index 1 $bits] {
    lappend west_sorted [lindex $item 0]
  }
}
foreach name $west_ports {
  if {$name ni $west_sorted && $name ni {clk egr_clk}} {
    lappend west_sorted $name
  }
}
set step [expr {min(4 * $pin_step, ($die_y1 - 4.0) / [llength $west_sorted])}]
set y [expr {$die_y1 - 2.0}]
foreach name $west_sorted {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}
puts "west pins: [llength $west_sorted] at [format %.3f $step] um"

write_db $result_dir/pins.odb
write_def $result_dir/pins.def
