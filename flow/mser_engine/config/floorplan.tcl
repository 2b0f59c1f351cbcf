# Utilization counts macros, cells and the scan flops' extra area over the core.
set CORE_UTILIZATION 62
# The top places the engine two by two with its channels and supply band, and comes out at 1.6:1 from this shape.
set CORE_ASPECT 1.67
# margins in whole rows and sites: bottom top left right
set CORE_MARGIN {7.56 7.56 7.68 7.68}
# Two node banks and the line buffer (2.19 mm) are wider than the core, so the line buffer stands on the west edge.
set MACRO_WEST u_line_ram
set MACRO_WEST_ORIENT R90
set MACRO_NORTH_ROW {u_node_bank0 u_node_bank1}
set MACRO_SOUTH_ROW {u_node_bank2 u_run_ram}
set MACRO_NORTH_ORIENT R0
set MACRO_SOUTH_ORIENT MX
set MACRO_CHANNEL 40.0
set MACRO_BACK_GAP 3.78
set MACRO_KEEPOUT 7.56
# hold buffers for the macro inputs are placed in this strip along every pin edge
set HOLD_MARGIN 22.68
set HOLD_MARGIN_DENSITY 30
set CHANNEL_DENSITY 20
set PIN_HOR_LAYER Metal3
set PIN_VER_LAYER Metal2
# pixel pins at the south end of the west edge, output pins at the south end of the east edge, and one cluster of
# the rest in the middle of the south edge, between node bank 2 and the run store
set PIN_WEST_PORTS {pix_*}
set PIN_EAST_PORTS {out_*}
set PIN_SOUTH_PORTS {clk rst_n test_mode scan_en scan_in* scan_out* config_* bist_*}
set PIN_EDGE_MARGIN 10.0
set PIN_STREAM_SPAN 300.0
# Pins stand at least this far apart, so that the top's router reaches a few in each of its cells along the edge.
set PIN_MIN_DISTANCE 1.92
