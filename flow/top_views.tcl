source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

set view_corner $::env(VIEW_CORNER)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# one corner a session, cells and the slice's view of that corner and mode alone
set corner_libs [dict create \
  slow [concat $slow_libs $slice_lib] \
  typical [concat [from_repo $kit(lib,TT)] $::env(SLICE_LIB_TYPICAL)] \
  fast [concat $fast_libs $slice_lib_fast]]
read_views
foreach lib [dict get $corner_libs $view_corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $rc_script

# parasitics of the top's own nets, extracted in function mode and read back in shift mode; the
# constraints follow the extracted tree, as at the finish stage
if {$view_mode eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $view_dir/${design}_$view_corner.spef
}
read_spef $view_dir/${design}_$view_corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set model_name [expr {$view_mode eq "func" ? "${design}_$view_corner" : "${design}_${view_mode}_$view_corner"}]
write_timing_model -library_name $model_name $view_dir/$model_name.lib

# abstract once, with the slow view of function mode
if {$view_mode eq "func" && $view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  set view_name "top views"
  source [file join [file dirname [info script]] abstract_edges.tcl]
}
