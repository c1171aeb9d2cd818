source [file join [file dirname [info script]] eci.tcl]

read_views
read_def $result_dir/placed.def
set die [[ord::get_db_block] getDieArea]
set die_um [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# layout of the whole strip, then the west end of the band close up
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $die_um -resolution 0.3 $report_dir/placed_layout.png
save_image -area {0 0 240 40} -resolution 0.08 $report_dir/placed_band_west.png

# congestion of a global route of the same placement with the same layer limits
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -allow_congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $die_um -resolution 0.3 $report_dir/groute_congestion.png
save_image -area {0 0 240 40} -resolution 0.08 $report_dir/groute_congestion_west.png
