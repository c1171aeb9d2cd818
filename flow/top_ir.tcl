source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

# typical corner, as the sign-off drop is read
read_views
define_corners typical
foreach lib [concat [from_repo $kit(lib,TT)] $::env(SLICE_LIB_TYPICAL)] {
  read_liberty -corner typical $lib
}
read_db $build_dir/final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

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

# the feed points as the sign-off configuration takes them, and as the grid analysis takes them
set toml [open $build_dir/power_sources.toml w]
puts $toml "# feed points of the top's supplies: micro-bumps on the M9 straps, written by flow/top_ir.tcl"
puts $toml "\[power\]"
dict for {net_name points} $sources {
  set items [lmap point $points { format {["%s", %s, %s]} {*}$point }]
  puts $toml "sources.$net_name = \[[join $items {, }]\]"
}
close $toml

# Each slice draws its own power: a figure given in watts, else the slice's sign-off figure
# where that report is newer than the slice's GDS, else the estimate of its typical view. The
# drop is from the bumps to the slices' M6 pins and to the rails of the band and the west block.
proc report_figure {path pattern} {
  if {![file readable $path]} {
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regexp -line $pattern $text -> value]} {
    return $value
  }
  return ""
}
set signoff_report $::env(SLICE_SIGNOFF_REPORT)
set signoff_power_mw [report_figure $signoff_report {"power_mw":\s*([-0-9.eE+]+)}]
if {$::env(SLICE_POWER_W) ne ""} {
  set slice_power $::env(SLICE_POWER_W)
  set power_source "given"
} elseif {$signoff_power_mw ne "" && [file mtime $signoff_report] > [file mtime $::env(SLICE_GDS)]} {
  set slice_power [expr {$signoff_power_mw / 1000.0}]
  set power_source "slice sign-off, $signoff_report"
} else {
  set slice_power [report_figure $::env(SLICE_POWER_REPORT) {^Total\s+\S+\s+\S+\s+\S+\s+([-0-9.eE+]+)}]
  set power_source "slice typical view, default activity, $::env(SLICE_POWER_REPORT)"
  if {$slice_power eq ""} {
    error "ir: no slice power in $::env(SLICE_POWER_REPORT) and no current sign-off figure"
  }
}
puts [format "ir: slice power %.2f mW (%s)" [expr {$slice_power * 1e3}] $power_source]
for {set index 0} {$index < $slice_count} {incr index} {
  set_pdnsim_inst_power -inst [format $slice_pattern $index] -power $slice_power -corner typical
}

set supply 0.7
set report [open $report_dir/ir.rpt w]
puts $report "static drop at TT, $supply V, bumps of $bump_size um on the M9 straps in $bump_row_count rows\
  [format %.2f $bump_row_pitch] um apart, nets alternating from $bump_first_net"
puts $report [format "slice power %.2f mW each (%s), the top's own cells by default activity" \
  [expr {$slice_power * 1e3}] $power_source]
foreach net_name {VDD VSS} {
  set vsrc $result_dir/ir_$net_name.vsrc
  set channel [open $vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $channel "[lindex $point 1], [lindex $point 2], 1.6, [expr {$net_name eq "VDD" ? $supply : 0.0}]"
  }
  close $channel
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}] -corner typical
  with_output_to_variable result {
    analyze_power_grid -net $net_name -corner typical -vsrc $vsrc \
      -voltage_file $report_dir/ir_$net_name.csv -error_file $report_dir/ir_$net_name.err
  }
  puts $result
  puts $report "$net_name: [llength [dict get $sources $net_name]] feed points"
  puts $report $result
}
close $report
