# useful skew
# Delay cells with their late delay at the slow corner on a leaf net, largest first. A register's clock is delayed
# only within its own setup slack downstream and its hold slack, each less the margin below.
set ECO_SKEW_CELLS {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12 sg13g2_buf_1 0.08}
set ECO_SKEW_PASSES 5
set ECO_SKEW_SETUP_MARGIN 0.05
set ECO_SKEW_HOLD_MARGIN 0.05
# port registers stay within 300 ps of the mean at sign-off
set ECO_PORT_LATE_NS 0.2

# repair
# Sign-off's own timing read up to 0.062 ns worse than the layout's on the engine's closing paths, so the ECO aims at
# 0.1 ns.
set ECO_SETUP_TARGET_NS 0.1
# The routed design meets hold at the fast corner by less than the placement margin, and repairing to that margin
# took 790 buffers in a trial, so the ECO only mends real misses.
set ECO_HOLD_MARGIN_NS 0.0

# earlier launch
# A failing path's launching register moves to a new buffer on the net two levels up its tree, when its inputs'
# setup slack and its outputs' hold slack both allow the advance below. Liberty's fanout limit binds that net.
set ECO_ADVANCE_NS 0.12
set ECO_ADVANCE_CELL sg13g2_buf_4
set ECO_CLOCK_FANOUT 8
