# top level eci: settings by stage, sourced by every top_*.tcl script

# design and views
set design eci
set platform_dir $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set slice_cell eci_slice
set slice_lef $::env(SLICE_LEF)
set slice_lib $::env(SLICE_LIB)
set threads 4

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set slow_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# floorplan
set core_margin 1.08
set west_width 25.0
set channel 5.84
set band_height 10.8
set north_margin 1.08
set trunk_height 2.16
set slice_count 8
set slice_pattern u_slice%d
set pipe_pattern {^u_pipe([0-7])[./]}
set west_patterns {^u_cfg[./] ^u_flag_arb[./] ^u_class_table[./] ^u_reset[./] ^u_west[./]}
set slice_grid_x 0.432
set slice_halo_x 3.0
set slice_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 21.6
set m6_offset 5.0
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 43.2
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_step 0.336
set clock_pin_gap 1.344

# placement
set place_density 0.45
set min_route_layer M2
set max_route_layer M7
set route_adjustment 0.25
