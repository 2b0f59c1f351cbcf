# clocks
create_clock -name clk -period 50 [get_ports clk]
# In scan test the tester raises ring_clk 10 ns after clk, so the two never capture on one edge.
create_clock -name ring_clk -period 50 -waveform {10 35} [get_ports ring_clk]
create_clock -name tck -period 50 [get_ports tck]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# mode
# Scan test: resets come straight from the pins and clock gates stay open. scan_en is left free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_tdata* pix_tvalid* pix_tlast* pix_tuser* out_tready* rst_n ring_rst_n ring_din* ring_shift ring_update tms tdi trst_n test_mode scan_en scan_in*}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set tck_edge [at_mean_arrival tck]

# pixel streams
set pixel_inputs [get_ports {pix_tdata* pix_tvalid* pix_tlast* pix_tuser*}]
set_input_delay {*}$clk_edge -max 20 $pixel_inputs
set_input_delay {*}$clk_edge -min 0 $pixel_inputs
set_output_delay {*}$clk_edge -max 20 [get_ports pix_tready*]
set_output_delay {*}$clk_edge -min 0 [get_ports pix_tready*]

# output streams
set_input_delay {*}$clk_edge -max 20 [get_ports out_tready*]
set_input_delay {*}$clk_edge -min 0 [get_ports out_tready*]
set_output_delay {*}$clk_edge -max 20 [get_ports {out_tdata* out_tvalid* out_tlast*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {out_tdata* out_tvalid* out_tlast*}]

# configuration ring
set_input_delay {*}$ring_edge -max 20 [get_ports {ring_din* ring_shift ring_update}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_din* ring_shift ring_update}]
set_output_delay {*}$ring_edge -max 20 [get_ports ring_dout*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_dout*]

# test access port
set_input_delay {*}$tck_edge -max 20 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 20 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# scan ports
# chains 0 to 11 run through the engines, 12 to 14 hold the top's clk registers and chain 15 its ring_clk registers
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 20 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 20 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 20 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
# test_mode and scan_en change up to 20 ns after ring_clk's edge, which is 10 ns after clk's, so the
# ring_clk registers take them at ring_clk's next edge and the clk registers at clk's.
set_input_delay {*}$ring_edge -max 20 [get_ports {test_mode scan_en}]
set_input_delay {*}$ring_edge -min 0 [get_ports {test_mode scan_en}]
set_output_delay {*}$ring_edge -max 20 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# resets
# Each reset is asserted without a clock and released through a synchronizer (trst_n straight into the TAP), so its port is bounded like a crossing and its hold check is dropped.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# crossings
# Paths between ring_clk and clk, the configuration's into config_sync among them, are timed on the staggered edges
# in both directions, for setup and hold.
# BIST start crosses from the TAP to clk through a two-stage synchronizer.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done and pass cross back to the TAP through two-stage synchronizers.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
