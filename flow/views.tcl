set view_corner $env(VIEW_CORNER)
set stage_corners [dict get {slow SS typical TT fast FF} $view_corner]
set clock_tree_built 1
set previous_stage eco
source [file join [file dirname [info script]] open_stage.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# parasitics for flat timing at the top
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$view_corner.spef
read_spef $view_dir/${design}_$view_corner.spef
read_constraints $sdc_file

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib

# power by the default activity, for the top's drop analysis until sign-off gives a figure
if {$view_corner eq "typical"} {
  report_power -digits 4 > $view_dir/${design}_typical_power.rpt
}

# abstract and netlist once, with the slow view, and the abstract's edges opened to its pins
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  set view_name views
  source [file join $flow_dir abstract_edges.tcl]
}
