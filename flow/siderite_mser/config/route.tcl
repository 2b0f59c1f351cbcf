# Signals stay on Metal2 to Metal5 in the channels, and TopMetal1 carries the supply straps.
set SIGNAL_LAYERS {Metal2 Metal5}
set CLOCK_LAYERS {Metal3 Metal5}
# Metal2 and Metal3 have 2.5 and 1.5 ohm/um against 0.6 and 0.7 on Metal4 and Metal5, so the channels' long routes
# are kept above them, and the lower two serve the pins.
set LAYER_ADJUSTMENT {Metal2 0.7 Metal3 0.7 Metal4 0 Metal5 0}
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ANTENNA_DIODE sg13g2_antennanp
set ROUTE_ITERATIONS 64
set RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# diodes beside the top's gates that the engines' outputs drive
set ANTENNA_BOUNDARY macro_outputs
# layers of the repeater chains across the die
set LONG_ROUTE_LAYERS Metal4-Metal5
