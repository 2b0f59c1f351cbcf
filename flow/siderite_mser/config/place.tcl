set PLACE_DENSITY 0.60
set PLACE_MAX_UTILIZATION 75
# The engines register their own outputs, so no register of the top is fixed at an engine's pins.
set READ_REGISTER_ROWS 0
set REPAIR_DESIGN_OPTIONS {}
# the TAP and the reset synchronizers stand at the channels' crossing
set CROSSING_MODULES {u_tap u_reset_sync u_ring_reset_sync}
# Ports that meet an engine pin get their buffer with the repeater chains, and the others one beside the port, in the
# same step; the clock ports lead into their trees.
set BUFFER_PORTS 0
set CLOCK_PORTS {clk ring_clk tck}
# Wires on Metal4 and Metal5 add little delay over a millimetre here, while each stage costs about 0.1 ns at the
# slow corner, so the repeaters are strong and far apart; the first one takes the load off the small driver.
set STREAM_REPEATER sg13g2_buf_16
set STREAM_REPEATER_STEP 1000.0
set STREAM_REPEATER_FIRST 30.0
set PORT_BUFFER sg13g2_buf_4
set REPEATED_ENGINE_INPUTS {rst_n bist_start}
