set SUPPLY_VOLTAGE 1.2
set PDN_RAIL_WIDTH 0.44
# Vertical Metal4 straps join the horizontal Metal5 straps, which are the engine's supply pins, to the Metal1 rails.
set PDN_M4_WIDTH 1.2
set PDN_M4_PITCH 40.32
set PDN_M5_WIDTH 2.4
set PDN_M5_PITCH 22.68
# The top's TopMetal1 straps cross the engine at this pitch, VDD at the offset from the engine's origin and VSS half a
# pitch further; each crossing is a feed point of the engine's own drop analysis.
set TOP_STRAP_WIDTH 10.0
set TOP_STRAP_PITCH 28.56
set TOP_STRAP_OFFSET 7.14
