# TopMetal1 belongs to the top's supply straps.
set SIGNAL_LAYERS {Metal2 Metal5}
set CLOCK_LAYERS {Metal3 Metal5}
# Adjustments of 0.65 and 0.5 overflowed where the node table crowds east of node bank 1; at these the detailed
# router still finishes in one to two minutes.
set LAYER_ADJUSTMENT {Metal2 0.2 Metal3 0.1 Metal4 0 Metal5 0}
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ANTENNA_DIODE sg13g2_antennanp
set ROUTE_ITERATIONS 64
set RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# diodes beside the gates that the engine's inputs drive, which the top's routes reach through the abstract
set ANTENNA_BOUNDARY inputs
# the engine has no long routes of its own
set LONG_ROUTE_LAYERS {}
