set view_corner $env(VIEW_CORNER)
set view_mode [expr {[info exists env(VIEW_MODE)] ? $env(VIEW_MODE) : "func"}]
set stage_corners [dict get {slow SS typical TT fast FF} $view_corner]
set clock_tree_built 1
set previous_stage eco
source [file join [file dirname [info script]] open_stage.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# parasitics for flat timing at the top, extracted in function mode; shift mode reads them back
if {$view_mode eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/${design}_$view_corner.spef
}
read_spef $view_dir/${design}_$view_corner.spef
read_constraints $sdc_file

# function mode keeps the plain names that the top's flow reads
set model_name [expr {$view_mode eq "func" ? "${design}_$view_corner" : "${design}_${view_mode}_$view_corner"}]
write_timing_model -library_name $model_name $view_dir/$model_name.lib

# abstract and netlist once, with the slow view, and the abstract's edges opened to its pins
if {$view_mode eq "func" && $view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  set view_name views
  source [file join $flow_dir abstract_edges.tcl]
}
