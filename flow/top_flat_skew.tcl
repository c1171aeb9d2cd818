source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

set slice_netlist $::env(SLICE_NETLIST)
set slice_spef(slow) $::env(SLICE_SPEF_SLOW)
set slice_spef(fast) $::env(SLICE_SPEF_FAST)
set skew_limit 100.0

# the top and every slice flat, each slice with its own netlist and parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $kit(macro_lefs)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs [from_repo $kit(macro_libs)]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $slice_netlist
read_verilog $build_dir/final.v
link_design -hier $design
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The derates widen every spread by the OCV margin, which sign-off counts apart from skew, so
# the latencies are read without them.
unset_timing_derate

foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/final.spef
  for {set index 0} {$index < $slice_count} {incr index} {
    read_spef -corner $corner -path [format $slice_pattern $index] $slice_spef($corner)
  }
}

# Latency at the clock pin of every flop of clk. The register files and the clock gates are left
# out, since the slice reaches its register files early on purpose.
set latency [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeregfile* $master] || [string match ICG* $master]} {
    continue
  }
  set name [get_full_name $pin]
  set part [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  dict lappend latency $part [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set report [open $report_dir/flat_skew.rpt w]
puts $report "clk latency at the flops, flat, extracted, no derates (ps)"
puts $report [format "%-9s %6s %8s %8s %8s %8s %8s %8s" part flops slow_min slow_mean slow_max fast_min fast_mean fast_max]
set all_slow {}
set all_fast {}
foreach part [lsort -dictionary [dict keys $latency]] {
  set slow [lmap pair [dict get $latency $part] { lindex $pair 0 }]
  set fast [lmap pair [dict get $latency $part] { lindex $pair 1 }]
  lappend all_slow {*}$slow
  lappend all_fast {*}$fast
  puts $report [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $part [llength $slow] \
    [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::max {*}$fast]]
}
set skew_slow [expr {[tcl::mathfunc::max {*}$all_slow] - [tcl::mathfunc::min {*}$all_slow]}]
set skew_fast [expr {[tcl::mathfunc::max {*}$all_fast] - [tcl::mathfunc::min {*}$all_fast]}]
set line [format "clk skew over the top and all slices: %.1f ps at SS, %.1f ps at FF, limit %.0f ps" \
  $skew_slow $skew_fast $skew_limit]
puts $report $line
close $report
puts $line
if {[dict size $latency] != $slice_count + 1} {
  error "flat skew: found [dict size $latency] parts, expected the top and $slice_count slices"
}
if {$skew_slow > $skew_limit || $skew_fast > $skew_limit} {
  error "flat skew: over the limit of $skew_limit ps"
}
