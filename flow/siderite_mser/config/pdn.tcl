set SUPPLY_VOLTAGE 1.2
set PDN_RAIL_WIDTH 0.44
# TopMetal1 straps of both rails over the whole die, about 35% a rail; engine copies stand on their pitch, so that
# every copy is crossed at the places its own drop analysis is fed
set PDN_TM1_WIDTH 10.0
set PDN_TM1_PITCH 28.56
set PDN_TM1_OFFSET 7.14
# channel rows: Metal5 straps under the TopMetal1 straps join the rails
set PDN_M5_WIDTH 2.4
set PDN_M5_PITCH 22.68
set PDN_TAPS_PER_RAIL 5
set PDN_TAP_WIDTH 20.0
# The supply band, in um below the die's north edge. Every shape keeps under 30 um in one direction at least, the
# width above which the kit's rules want slits in TopMetal1 and Metal5.
# outer collector (VDD) and inner collector (VSS), TopMetal1
set PDN_OUTER_COLLECTOR {2.0 26.0}
set PDN_INNER_COLLECTOR {28.0 50.0}
# VDD straps end here, below the inner collector, and climb to the outer one on Metal5 bridges
set PDN_VDD_STRAP_END 52.0
set PDN_BRIDGE {20.0 58.5}
set PDN_BRIDGE_WIDTH 26.0
# A tap's pad spans this width. A VSS pad stands in a break of the outer collector and reaches the inner collector
# through teeth of at most PDN_TOOTH_WIDTH, PDN_TOOTH_GAP apart. A VSS tap at the end of the row comes down as a
# narrow neck instead.
set PDN_TAP_PAD_WIDTH 220.0
set PDN_TAP_GAP 2.0
set PDN_TOOTH_WIDTH 24.0
set PDN_TOOTH_GAP 2.0
set PDN_VSS_NECK_WIDTH 28.0
