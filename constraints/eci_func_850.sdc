# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name egr_clk -period 1333 [get_ports egr_clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks egr_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk egr_clk}]

# function mode
# scan_en is held low, so every flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slices' register files have a typical view only. They are visible only
# where the slices are timed flat, and get twice the margin there.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set egress [at_mean_arrival egr_clk]

# requests and answers
set_input_delay {*}$core -max 500 [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_data*}]
set_output_delay {*}$core -max 500 [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]
set_output_delay {*}$core -max 625 [get_ports gnt_*]
set_output_delay {*}$core -min 0 [get_ports gnt_*]

# acknowledgments
set_input_delay {*}$egress -max 600 [get_ports {ack_valid* ack_data*}]
set_input_delay {*}$egress -min 0 [get_ports {ack_valid* ack_data*}]
set_output_delay {*}$egress -max 600 [get_ports ack_ready*]
set_output_delay {*}$egress -min 0 [get_ports ack_ready*]

# configuration and responses
set_input_delay {*}$core -max 550 [get_ports {cfg_valid cfg_data* rsp_ready}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_data* rsp_ready}]
set_output_delay {*}$core -max 550 [get_ports {cfg_ready rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ready rsp_valid rsp_data*}]

# scan, chains 5s+4 of each slice and 42 on egr_clk, the rest on clk
set core_chains {}
set egress_chains {}
for {set chain 0} {$chain < 43} {incr chain} {
    if {($chain < 40 && $chain % 5 == 4) || $chain == 42} {
        lappend egress_chains $chain
    } else {
        lappend core_chains $chain
    }
}
set core_scan_in [get_ports [lmap chain $core_chains { format scan_in\[%d\] $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format scan_out\[%d\] $chain }]]
set egress_scan_in [get_ports [lmap chain $egress_chains { format scan_in\[%d\] $chain }]]
set egress_scan_out [get_ports [lmap chain $egress_chains { format scan_out\[%d\] $chain }]]
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$egress -max 625 $egress_scan_in
set_input_delay {*}$egress -min 0 $egress_scan_in
set_output_delay {*}$egress -max 625 $egress_scan_out
set_output_delay {*}$egress -min 0 $egress_scan_out

# asynchronous resets
# rst_n and egr_rst_n are asserted at any time and enter two-flop synchronizers
# in both clock domains. They carry no input delay, and must reach every
# synchronizer within 1000 ps, so that both domains see an edge within one cycle
# of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n egr_rst_n}]
# no hold or removal check applies to an input that has no clock
set_false_path -hold -from [get_ports {rst_n egr_rst_n}]
