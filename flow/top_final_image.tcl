source [file join [file dirname [info script]] eci.tcl]

read_views
read_def $build_dir/final.def
set die [[ord::get_db_block] getDieArea]
set die_um [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The M7 to M9 straps cover the whole die, so the picture of the die shows M1 to M3 alone, where
# the slices' blockages, the band and the west block can be told apart.
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $die_um -resolution 0.3 $build_dir/final.png
gui::set_display_controls "Layers/*" visible true
save_image -area {0 0 240 40} -resolution 0.08 $report_dir/final_band_west.png
