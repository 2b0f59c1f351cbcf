set PLACE_DENSITY 0.60
set PLACE_MAX_UTILIZATION 75
# The engines register their own outputs, so no register of the top is fixed at an engine's pins.
set READ_REGISTER_ROWS 0
set REPAIR_DESIGN_OPTIONS {}
# the TAP and the reset synchronizers stand at the channels' crossing
set CROSSING_MODULES {u_tap u_reset_sync u_ring_reset_sync}
# The engines buffer their own pins, and the near engines' streams reach the die's edge in a few microns, so the
# top adds no port buffers of its own; repair puts repeaters on the long routes.
set BUFFER_PORTS 0
# Wires on Metal4 and Metal5 add little delay over a millimetre here, while each stage costs about 0.1 ns at the
# slow corner, so the repeaters are strong and far apart; the first one takes the load off the small driver.
set STREAM_REPEATER sg13g2_buf_16
set STREAM_REPEATER_STEP 1000.0
set STREAM_REPEATER_FIRST 30.0
set REPEATED_ENGINE_INPUTS {rst_n bist_start}
