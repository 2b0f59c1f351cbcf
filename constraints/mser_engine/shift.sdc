# clocks
create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# mode
# Scan test: the top bypasses the reset synchronizer and keeps the clock gates open. scan_en is left free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The top drives every engine pin from a buffer of its own channel, and loads each output with one.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n test_mode scan_en scan_in* pix_tdata* pix_tvalid pix_tlast pix_tuser out_tready config_held* config_loaded bist_start}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# every other port, 40% of the period
set data_inputs [get_ports {rst_n pix_tdata* pix_tvalid pix_tlast pix_tuser out_tready config_held* config_loaded bist_start}]
set_input_delay {*}$clk_edge -max 20 $data_inputs
set_input_delay {*}$clk_edge -min 0 $data_inputs
set data_outputs [get_ports {pix_tready out_tdata* out_tvalid out_tlast bist_done bist_pass}]
set_output_delay {*}$clk_edge -max 20 $data_outputs
set_output_delay {*}$clk_edge -min 0 $data_outputs

# scan ports, 40% of the period
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max 20 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 20 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
