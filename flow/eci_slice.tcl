# paths
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set design eci_slice
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "$repo_dir/build/$design"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "$repo_dir/constraints/${design}_func.sdc"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set threads 4
set_thread_count $threads

# kit: libraries, views, cell lists and wire rc from the kit set-up, whose paths count from the repository
cd $repo_dir
set kit_dir [expr {[info exists ::env(PNR_KIT)] ? $::env(PNR_KIT) : "build/kit"}]
source $kit_dir/kit.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit(tech_lef)
set cell_lefs $kit(cell_lefs)
set macro_lefs $kit(macro_lefs)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# setup corner: SS, 0.63 V, 100 C
set slow_libs [concat $kit(lib,SS) $kit(macro_libs)]
# clock inverters and delay cells serve the clock tree and hold repair only, so setup and
# electrical repair may not take them
set dont_use [concat $kit(dont_use) CKINVDC* HB* ICG* DHL* DLL*]
set rc_script $kit(layer_rc)
set tap_master $kit(tap_cell)
set site asap7sc7p5t

# floorplan
# four lane columns of 463 sites (25.002 um), 524 rows (141.48 um)
set site_width 0.054
set row_height 0.270
set lane_count 4
set lane_sites 463
set core_rows 524
set core_margin 0.54
set core_width [expr {$lane_count * $lane_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# standard cells, taps and macros over the core on the routed slice; the placed slice is
# held to it with the growth still to come from hold buffers, the clock tree and repair, as
# measured from the placed to the routed run
set utilization_target 52.0
set utilization_tolerance 2.0
set growth_after_placement 0.04

# macros: stacks below a strip for request and grant logic, delay pair below the stacks;
# a y origin on a multiple of 2.16 um puts rows and the macros' M4 pins on their tracks
set macro_y_grid 2.16
set north_strip 12.0
set stack_gap 0.96
set delay_gap 5.28
set macro_row_halo 0.54
set pin_channel 3.24
set tap_distance $kit(tap_distance_um)

# lane and table from the instance name
set lane_pattern {lane[^0-9]*([0-9])}
set count_pattern {count}
set throttle_pattern {throttle}
set delay_pattern {delay}

# power
set strap_pitch 5.4
set supply_pin_layer M6
set macro_strap_pitch 3.24
set macro_strap_offset 0.54

# pins: north per lane, south per lane, south middle for the band
set pin_layer_h M4
set pin_layer_v M5
set north_lane_ports {req_valid 1 req_data 32 req_ready 1 gnt_valid 1 gnt_pace 1 gnt_dest 10 gnt_stamp 16}
set south_lane_ports {ack_valid 1 ack_data 32 ack_ready 1}
set clock_ports {clk egr_clk}
set band_width 24.0

# scan
set scan_swap_from {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_swap_to {SDFHx\1_ASAP7_75t_\2}
set scan_enable scan_en
set scan_chains {
  0 clk 0
  1 clk 1
  2 clk 2
  3 clk 3
  4 egr_clk 4
}
set scan_band 5.4

# acknowledgment port registers, held in the rows above their pins before the first placement
set port_register_ports {ack_valid ack_data ack_ready}
set port_register_first_row 2
set port_register_rows 16

# a synchronizer's stages by register name
set sync_first_stage {([./])stage1([^0-9A-Za-z]|$)}
set sync_second_stage {\1stage2\2}

# placement
set routing_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set place_seed 1
# further options of the timing-driven global placement
set place_global_options {}
# steering of sizing and buffering from placement on, as set_opt_config takes it
set place_opt_config {}

# clock tree
# rclk and wclk of the register files are taken off the clock before the tree is built and
# hung on it after, on a trunk buffer and a buffer at each macro, to lead the registers that
# drive them
set clock_wire_layer M5
set clock_skew_limit 40
set macro_clock_pins {rclk wclk}
set macro_clock_lead 60
set macro_tap_buffer BUFx16f_ASAP7_75t_L

# Hold is repaired to 15 ps, and the ECO stage repairs again below 15 ps extracted, because flat
# timing at the top reads hold inside the slice 4 to 6 ps worse than the slice alone.
set hold_margin 15
set hold_floor 15
# stages whose hold misses of up to the limit are mended by small changes before hold repair
set hold_mend_stages {}
set hold_mend_limit 0

# Placement puts in the hold delay of the input ports, whose minimum delay of 0 counts from the
# mean clock arrival. Once the tree is built a port register's capture edge at FF comes about
# 27 ps after the launch edge of that budget (the 10% between early and late derates on about
# 120 ps of latency, and the register's place in the spread about the mean), so the ideal
# clocks of placement carry that and 8 ps for the later estimates over the constraints' 8 ps.
set hold_uncertainty 8
set port_hold_allowance 35

# the ECO stage puts this buffer back in front of any input port whose own buffer repair took
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_masters {BUF* HB*}
# scan_en is held by case analysis in each mode, so it does not switch there
set port_buffer_skip {scan_en}

# setup margin that each stage must show on its own, for the drift still to come: routing
# holds the wire fit's bound, the tree adds its own wires and skew, and placement adds the
# macro clock advance that the tree brings
set stage_margin_place 90
set stage_margin_cts 60
set stage_margin_route 25

# census of added cells: nets that span more than this count as long, and the constraints'
# fanout limit
set census_long_net 60.0
set census_long_net_cause "long nets"
set census_fanout_limit 32
set scan_in_pin SI

# routing
set signal_layer_adjustment 0.25
# the kit names its fill in RVT, and rows of LVT and SLVT cells take fill of their own flavour
set fill_cells [concat {*}[lmap vt {R L SL} {lmap cell $kit(fill_cells) {regsub {_R$} $cell _$vt}}]]
set route_seed 1

# final views
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_allow_empty {fakeregfile_.*}


# a speed grade's own settings by stage, over these
if {[info exists ::env(PNR_GRADE)] && $::env(PNR_GRADE) ne "800"} {
  source [file join $flow_dir eci_slice_$::env(PNR_GRADE).tcl]
}
