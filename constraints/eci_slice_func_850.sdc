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

# the register files have a typical view only, so they carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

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
set_input_delay {*}$core -max 600 [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_data*}]
set_output_delay {*}$core -max 600 [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]
set_output_delay {*}$core -max 725 [get_ports gnt_*]
set_output_delay {*}$core -min 0 [get_ports gnt_*]

# acknowledgments
set_input_delay {*}$egress -max 700 [get_ports {ack_valid* ack_data*}]
set_input_delay {*}$egress -min 0 [get_ports {ack_valid* ack_data*}]
set_output_delay {*}$egress -max 700 [get_ports ack_ready*]
set_output_delay {*}$egress -min 0 [get_ports ack_ready*]

# band stages
set band_inputs [get_ports {bus_valid bus_write bus_addr* bus_wdata* flag_taken cast_*}]
set_input_delay {*}$core -max 588 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set band_outputs [get_ports {bus_rvalid bus_rdata* flag_valid flag_release flag_dest*}]
set_output_delay {*}$core -max 588 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# resets from the band
set_input_delay {*}$core -max 588 [get_ports {core_rst_clk_n egr_rst_clk_n}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_clk_n egr_rst_clk_n}]
set_input_delay {*}$egress -max 625 [get_ports {core_rst_egr_n egr_rst_egr_n}]
set_input_delay {*}$egress -min 0 [get_ports {core_rst_egr_n egr_rst_egr_n}]

# scan, chains 0 to 3 on clk and 4 on egr_clk
set_input_delay {*}$core -max 725 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 725 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$egress -max 725 [get_ports {scan_in[4]}]
set_input_delay {*}$egress -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$egress -max 725 [get_ports {scan_out[4]}]
set_output_delay {*}$egress -min 0 [get_ports {scan_out[4]}]

# clock crossings
# clk and egr_clk are asynchronous. Paths between them end at the acknowledgment
# FIFOs and at two-flop synchronizers, and must settle within 1000 ps, below the
# shorter period, so that a Gray pointer moves by one bit per sample and FIFO
# data is stable before the pointer that announces it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks egr_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks egr_clk] -to [get_clocks clk]
# hold has no meaning between unrelated edges; the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks egr_clk]
set_false_path -hold -from [get_clocks egr_clk] -to [get_clocks clk]
