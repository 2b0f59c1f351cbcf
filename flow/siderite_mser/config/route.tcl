# Signals stay on Metal2 to Metal5 in the channels, and TopMetal1 carries the supply straps.
set SIGNAL_LAYERS {Metal2 Metal5}
set CLOCK_LAYERS {Metal3 Metal5}
set LAYER_ADJUSTMENT {Metal2 0.2 Metal3 0.1 Metal4 0 Metal5 0 TopMetal1 0}
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ANTENNA_DIODE sg13g2_antennanp
set ROUTE_ITERATIONS 64
set RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# diodes beside the top's gates that the engines' outputs drive
set ANTENNA_BOUNDARY macro_outputs
