set CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW 0.2
set HOLD_MARGIN_NS 0.1
# ports timed against a clock, whose registers sign-off holds near the mean arrival
set PORT_TIMED {pix_* out_* ring_din* ring_shift ring_update ring_dout* tms tdi tdo scan_in* scan_out*}
# macro clock pins may lead the registers' mean by 0.15 ns at most, and the later stages move the mean
set MACRO_EARLY_NS 0.1
set MACRO_CLOCK_BUFFER sg13g2_buf_2
# the delay line in front of the top's own clk registers, and the gap that one of its buffers closes at the slow corner
set CTS_LINE_BUFFER sg13g2_buf_8
set CTS_LINE_STEP_NS 0.1
# repeaters of the clock trunk and of the engines' branches
set CTS_TRUNK_BUFFER sg13g2_buf_16
set CTS_TRUNK_STEP 350.0
