# the top and every slice copy as one netlist at one corner, with each level's parasitics
foreach name {CHECK_CORNER CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_TOP_SPEF CHECK_SLICE_SPEF CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
foreach name {CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_TOP_SPEF CHECK_SLICE_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $::env($name) is missing"
  }
}

set_thread_count 4
source build/kit/kit.tcl
set corner_libs [dict create ss $kit(lib,SS) ff $kit(lib,FF)]
if {![dict exists $corner_libs $corner]} {
  error "flat timing: no libraries for corner '$corner'"
}

# the register files have a typical view only, so it serves both corners
define_corners $corner
foreach lib [concat [dict get $corner_libs $corner] $kit(macro_libs)] {
  read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design eci

set slices [get_cells -filter "ref_name == eci_slice" *]
if {[llength $slices] != 8} {
  error "flat timing: [llength $slices] instances of eci_slice, expected 8"
}
foreach slice $slices {
  read_spef -corner $corner -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
}
read_spef -corner $corner $::env(CHECK_TOP_SPEF)

# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The top's constraints hold no crossing between clk and egr_clk, since the top has none
# of its own. The slices' crossings get the bounds of the slice constraints.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks egr_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks egr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks egr_clk]
set_false_path -hold -from [get_clocks egr_clk] -to [get_clocks clk]

set_propagated_clock [all_clocks]

# every driver with a load must have parasitics; outputs that drive nothing are left out.
# Timing is updated first, since the report leaves out nets that no delay has been computed for.
worst_slack -max
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {[llength $line] != 1 || [string match Found* $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 3]"
}
