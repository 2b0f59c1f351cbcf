# clocks
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# mode
# BIST mode: scan test off
set_case_analysis 0 [get_ports test_mode]
# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the BIST controller owns the macros through their BIST ports
set_case_analysis 1 [get_pins {u_engine_bist.bist_enable$*/Q}]

# drivers and loads
# The top drives every engine pin from a buffer of its own channel, and loads each output with one.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n test_mode scan_en scan_in* pix_tdata* pix_tvalid pix_tlast pix_tuser out_tready config_held* config_loaded bist_start}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# pixel stream
# 4.06 ns at the block's port, 0.95 ns of top route and 0.1 ns between the levels' clock means
set pixel_inputs [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$clk_edge -max 5.11 $pixel_inputs
set_input_delay {*}$clk_edge -min 0 $pixel_inputs
set_output_delay {*}$clk_edge -max 5.11 [get_ports pix_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports pix_tready]

# output stream
# 2.8 ns at the block's port, 0.95 ns of top route and 0.1 ns between the means
set_input_delay {*}$clk_edge -max 3.85 [get_ports out_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports out_tready]
set_output_delay {*}$clk_edge -max 3.85 [get_ports {out_tdata* out_tvalid out_tlast}]
set_output_delay {*}$clk_edge -min 0 [get_ports {out_tdata* out_tvalid out_tlast}]

# configuration and BIST from the top's clk registers, half the period each side
set top_inputs [get_ports {config_held* config_loaded bist_start}]
set_input_delay {*}$clk_edge -max 3.1 $top_inputs
set_input_delay {*}$clk_edge -min 0 $top_inputs
set_output_delay {*}$clk_edge -max 3.1 [get_ports {bist_done bist_pass}]
set_output_delay {*}$clk_edge -min 0 [get_ports {bist_done bist_pass}]

# reset from the top's synchronizer, which stands at the channels' crossing; its release leaves the engine's reset
# tree the rest of the period for recovery at every register
set_input_delay {*}$clk_edge -max 1.5 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]

# scan ports: 40% of the period at the block's ports, 0.95 ns of top route and 0.1 ns between the means
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max 3.55 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 3.55 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
