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
# nested collectors in the supply band, outer VDD at the edge under the taps, inner VSS below it
set PDN_COLLECTOR_HEIGHT 18.0
set PDN_COLLECTOR_GAP 4.0
# Metal5 bridges under a collector: one a strap for the outer rail's straps, and a plate under each tap of the inner rail
set PDN_TAP_BRIDGE_WIDTH 220.0
