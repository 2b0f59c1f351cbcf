# four engines two by two, engine 0 north-west, 1 north-east, 2 south-west, 3 south-east; the south row is mirrored
# so that every engine's pin cluster faces the horizontal channel
set ENGINE_MASTER mser_engine
set ENGINE_ORIENT {0 R0 1 R0 2 MX 3 MX}
set CORE_ASPECT 1.6
set CHANNEL_MIN 150.0
set DIE_MARGIN 20.0
# rows start this far inside the die
set CORE_EDGE 3.84
# the supply band along the north edge holds the two collectors
set SUPPLY_BAND 60.0
# rows keep this distance from an engine's edge
set ENGINE_KEEPOUT 3.78
# unused by the top, whose only macros are the engines, but read by the shared placement steps
set MACRO_KEEPOUT 3.78
set HOLD_MARGIN 0.0
set HOLD_MARGIN_DENSITY 30
set PIN_HOR_LAYER Metal3
set PIN_VER_LAYER Metal2
set PIN_SOUTH_PORTS {ring_* tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
set PIN_WEST_PORTS {pix_*}
set PIN_EAST_PORTS {out_*}
set PIN_CENTRE_PORTS {clk rst_n}
set PIN_EDGE_MARGIN 10.0
