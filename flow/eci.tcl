# top level eci: settings by stage, sourced by every top_*.tcl script

# design and views
set design eci
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set build_dir [file dirname $result_dir]
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set slice_cell eci_slice
set slice_lef $::env(SLICE_LEF)
set slice_lib $::env(SLICE_LIB)
set slice_lib_fast $::env(SLICE_LIB_FAST)
set threads 4

# kit: the kit set-up's paths count from the repository
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$repo_dir/build/kit"}]
set here [pwd]
cd $repo_dir
source $kit_dir/kit.tcl
cd $here
proc from_repo {paths} {
  lmap path $paths { file join $::repo_dir $path }
}
set tech_lef $kit(tech_lef)
set cell_lefs $kit(cell_lefs)
set slow_libs [from_repo $kit(lib,SS)]
set fast_libs [from_repo $kit(lib,FF)]
set rc_script [from_repo $kit(layer_rc)]
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t

# clock inverters and delay cells serve the clock tree and hold repair only
set dont_use [concat $kit(dont_use) CKINVDC* HB* ICG* DHL* DLL*]
set clock_buffers $kit(clock_buffers)
set clock_root_buffer $kit(clock_root_buffer)
set hold_buffers $kit(hold_buffers)

# fillers in every threshold flavour, so that each gap takes the implant of its neighbours
set fill_cells {}
foreach cell $kit(fill_cells) {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $cell _$flavour]
  }
}

# the technology, cell and slice views
proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::slice_lef
}

# corners slow (SS) and fast (FF); setup stages read the first alone
proc read_libraries {{corners slow}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? [concat $::slow_libs $::slice_lib] : [concat $::fast_libs $::slice_lib_fast]}]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# floorplan
set core_margin 1.08
set west_width 25.0
set channel 5.84
set band_height 10.8
set north_rows 4
set row_height 0.27
set trunk_height 2.16
set slice_count 8
set slice_pattern u_slice%d
set pipe_pattern {^u_pipe([0-7])[./]}
set west_patterns {^u_cfg[./] ^u_flag_arb[./] ^u_class_table[./] ^u_reset[./] ^u_west[./]}
# free sites on each side of every west-block cell
set west_padding 1
set slice_grid_x 0.432
set slice_halo_x 3.0
set slice_halo_y 0.54
set tap_cell $kit(tap_cell)
set tap_distance $kit(tap_distance_um)

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m6_offset 5.0
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 5.952
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 43.2
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114
set slice_grid_halo_x 1.0
set slice_grid_halo_y 0.27

# feed points: micro-bumps of 16 um on the M9 straps in rows 19.44 um apart, centred on the die,
# the nets taking turns from the lowest row (VSS) up
set bump_row_count 8
set bump_row_pitch 19.44
set bump_size 16.0
set bump_first_net VSS

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_step 0.336
set clock_pin_gap 1.344

# scan
set scan_swap_from {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_swap_to {SDFHx\1_ASAP7_75t_\2}
set scan_enable scan_en
set scan_chains {
  40 clk
  41 clk
  42 egr_clk
}
set scan_band 5.4
set sync_first_stage {([./])stage1([^0-9A-Za-z]|$)}
set sync_second_stage {\1stage2\2}

# placement
set place_density 0.45
set place_global_options {}
set port_buffer BUFx2_ASAP7_75t_R
# ports wired straight to a slice pin keep the top's own buffer too
set port_buffers_to_slices 1
set min_route_layer M2
set max_route_layer M7
set route_adjustment 0.25
# a non-default spacing for nets longer than this along the band, none when empty
set band_net_spacing {}
set band_net_length 50.0
# planned repeaters of the long band nets, none where the spacing is 0
set band_repeater_spacing 0
set band_repeater_cell BUFx4_ASAP7_75t_R
set band_driver_area_ratio 3.0
# the router's repair of nets that neighbours may disturb
set noise_cures 1
# census of added cells: every top net longer than the band's threshold runs along the band
set census_long_net $band_net_length
set census_long_net_cause "band long nets"
set census_fanout_limit 32
set scan_in_pin SI

# clock tree and repair
set clock_max_skew 30
set clock_max_slew 60
# Flat timing with the slices' netlists reads the top's input hold at FF 13 to 14 ps worse than
# the top alone (cfg_data to u_cfg), so the top keeps 20 ps of hold in hand, and the ECO stage
# repairs the routed top again where extraction shows less.
set hold_margin 20
set hold_floor 20
set setup_margin 0
# stages whose hold misses of up to the limit are mended by small changes before hold repair,
# and the hold that the tree stage puts in hand at the output ports for the global routes
set hold_mend_stages {}
set hold_mend_limit 0
set output_hold_allowance 0
# the reset pipelines' last registers whose broadcast the global-route stage keeps as placed
set reset_broadcast_kept {}

# Placement puts in the hold delay of the input ports, as in the slice: the ideal clocks carry
# the extra uncertainty by which a port register's capture edge at FF follows the launch edge
# of its budget once the tree is built.
set hold_uncertainty 8
set port_hold_allowance 35

# setup margin that each stage repairs to and must show on its own, for the drift still to
# come; the top keeps the slice's margins, since its drift to extraction was of the same size
set stage_margin_place 90
set stage_margin_cts 60
set stage_margin_route 25

# a speed grade's own settings by stage, over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "800"} {
  source [file join $flow_dir eci_$::env(GRADE).tcl]
}
