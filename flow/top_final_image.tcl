source [file join [file dirname [info script]] eci.tcl]

read_views
read_def $build_dir/final.def
set die [[ord::get_db_block] getDieArea]
set die_um [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $die_um -resolution 0.3 $build_dir/final.png
save_image -area {0 0 240 40} -resolution 0.08 $report_dir/final_band_west.png
