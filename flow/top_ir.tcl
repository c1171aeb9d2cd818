source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# A bump feeds its strap over the 16 um that it covers, modelled as points 2 um apart on the strap.
# Each row holds the bumps of one net, one on each of its M9 straps, so a net's bumps stand 43.2 um
# apart along a row and twice the row pitch across, half a pitch off those of the other net.
set rows_span [expr {($bump_row_count - 1) * $bump_row_pitch}]
set second_net [expr {$bump_first_net eq "VDD" ? "VSS" : "VDD"}]
set bump_rows {}
for {set row 0} {$row < $bump_row_count} {incr row} {
  dict lappend bump_rows [expr {$row % 2 == 0 ? $bump_first_net : $second_net}] \
    [expr {($die_y1 - $rows_span) / 2 + $row * $bump_row_pitch}]
}
set point_step 2.0
set sources [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      lappend straps [list $x [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "ir: no M9 straps on $net_name"
  }
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1
    foreach row [dict get $bump_rows $net_name] {
      for {set offset [expr {-$bump_size / 2}]} {$offset <= $bump_size / 2} {set offset [expr {$offset + $point_step}]} {
        set y [expr {$row + $offset}]
        if {$y >= $y0 && $y <= $y1} {
          dict lappend sources $net_name [list M9 [format %.3f $x] [format %.3f $y]]
        }
      }
    }
  }
}

# the feed points as the sign-off configuration takes them
set toml [open $build_dir/power_sources.toml w]
puts $toml "# feed points of the top's supplies: micro-bumps on the M9 straps, written by flow/top_ir.tcl"
puts $toml "\[power\]"
dict for {net_name points} $sources {
  set items [lmap point $points { format {["%s", %s, %s]} {*}$point }]
  puts $toml "sources.$net_name = \[[join $items {, }]\]"
}
close $toml

