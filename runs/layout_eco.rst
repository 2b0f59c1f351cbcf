Timing ECO on the routed one-engine layout
==========================================

This record belongs to the earlier flat build of one engine, before the
two-level build, and its figures are those of that layout. The current
layouts and their timing are recorded in ``layout_levels.rst`` and
``signoff.rst``.

The routed one-engine layout (route-2, 201,627 instances with fill) missed
setup at the slow corner by 0.92 ns on 378 endpoints, with hold met at both
corners. ``make eco`` changes that routed database in place of a new layout
run. It times the routed design on its own extraction, adds clock skew where
registers can spare it, repairs setup and hold on the extracted wires, places
only the new and resized cells, removes the wires of every changed net and
routes them again. ``make final gds`` then take the ECO's database (the GDS merge drew all 65 cells from the kit). The stage
ran in 27 to 33 s on 8 threads, after 18 s for the extraction.

Changes
-------

Useful skew came first, because sizing alone gained little. A trial of setup
repair on the extracted wires stopped at -0.870 ns after resizing 10 cells,
since further steps cost more area than they gained. The ECO makes three
kinds of change:

- A failing register whose outputs keep setup slack and whose inputs keep
  hold slack gets a delay cell (``sg13g2_dlygate4sd1_1``, 0.25 ns, or
  ``sg13g2_buf_2``, 0.12 ns) on its leaf clock net, in three passes.
- A failing path's launching register whose inputs have 0.12 ns of setup
  slack and whose outputs have the same hold slack, both after the margins,
  moves to a new ``sg13g2_buf_4`` on the clock net two levels up its tree,
  where that net drives fewer than 8 pins.
- Setup repair and hold repair follow on the extracted wires. Hold is
  repaired only where it misses, because repair to the placement margin of
  0.1 ns took 790 buffers in a trial.

Registers on port paths are left out, as sign-off holds them near the mean
clock arrival. The flow's settings for the ECO were then in
``flow/config/eco.tcl``.

Results
-------

Slack in ns on extracted wires, setup at the slow corner, hold at both.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Failing ends
     - Hold slow
     - Hold fast
   * - routed (route-2)
     - -0.916
     - -123.5
     - 378
     - +0.148
     - +0.056
   * - delay cells on leaves alone, before routing
     - -0.916
     - -104.5
     -
     - +0.148
     - +0.056
   * - all changes, before routing
     - -0.787
     - -90.2
     -
     - +0.196
     - +0.062
   * - ECO routed, extracted (eco-1)
     - -0.807
     - -94.1
     - 375
     - +0.196
     - +0.061

The fast corner meets setup by 1.209 ns. The ECO added 154 cells (139 delay
cells on clock leaves, 8 clock buffers and 7 hold buffers) and resized 89.
Cell area rose from 2,059,126 to 2,060,607 um2, and 431 nets were routed
again. The router ended with no violation and no antenna violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  eco after
  slack slow setup WNS -0.807 ns TNS -94.05 ns, hold WNS 0.196 ns TNS 0.00 ns
  slack fast setup WNS 1.216 ns TNS 0.00 ns, hold WNS 0.061 ns TNS 0.00 ns

The route check of the continuous integration, run by hand on the ECO's
database, passes placement, supply, unrouted nets and router violations and
fails only on slack.

Why it misses
-------------

The ECO closes 0.11 ns of the 0.92 ns, so 0.81 ns remain. The worst paths
form loops through the region filter's compaction state and the merge unit's
port labels, so a register that starts one failing path ends another, and
clock skew cannot help either. Its worst path after the ECO::

  compact_state[0] -> u_merge_unit.left_read  slack -0.807
  logic 3.94, buffers 1.06, wire 0.88, skew -0.22; 37 gates and 13 buffers, 3,582 um of wire

Of the 378 failing endpoints, 299 had setup slack on their outputs, but the
worst 79 did not. With about 4 ns of logic on a 6.25 ns period the remaining
gap must come from the RTL, by a pipeline stage or a shorter select into the
table, or from a clock tree that is not 17 buffers deep.

Not checked
-----------

The sign-off command and equivalence checking were not run on the ECO's
netlist. The worst port register now arrives 0.119 ns after the clock's mean
at the slow corner (``u_node_table.parent[105][7]``), where the
routed design's worst was 0.106 ns ahead of it. That register was not among
the changed ones, and the sign-off's port skew check was not run on it.
