Layout of the one-engine netlist
================================

This record belongs to the earlier flat build of one engine, before the
two-level build. Its runs are route-1 and route-2 in ``runs.csv``. The
current layouts of the engine and the top are recorded in
``layout_levels.rst``, and their whole sign-off runs in ``signoff.rst``.

The netlist of ``ENGINE_COUNT = 1`` (80,553 cells, 11,513 registers, five
macros) was taken from floorplan to GDS with ``make gds views`` on 8 threads.
Timing is read with scan flops, 5% OCV and the 0.19 ns setup uncertainty in,
at the slow corner for setup and at both corners for hold.

Floorplan
---------

The core was 2,181.6 x 1,364.6 um (1.599:1), 62.0% from cells, the scan flops'
extra area and the macros. Two node banks and the line buffer side by side
need 2 x 702.83 + 784.48 = 2,190 um before any channel, so the planned north
row does not fit. The line buffer is turned instead (R90) and stands on the
west edge, where the pixel input and run detector write and read it, with its
pins facing east into the logic. Node banks 0 and 1 form the north row east of
it, bank 2 stands under the channel between them, so that the merge unit and
node table lie between the three banks, and the run store closes the south row
at the east end beside the output.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_line_ram``
     - R90
     - 15.36, 306.18
     - east
   * - ``u_node_bank0``
     - R0
     - 174.24, 1,239.84
     - south
   * - ``u_node_bank1``
     - R0
     - 917.28, 1,239.84
     - south
   * - ``u_node_bank2``
     - MX
     - 545.76, 15.12
     - north
   * - ``u_run_ram``
     - MX
     - 1,493.76, 15.12
     - north

The turned line buffer has its Metal4 supply pins across, parallel to the
Metal5 straps, so it was given a macro grid of its own with stacked vias from
those pins up to the TopMetal1 straps (204 a rail). The grid check and the
sign-off macro and grid checks found every pin connected. Clock and reset
entered at the west centre behind the line buffer and crossed it above Metal4.
Pixel ports lay in the free stretch south of it, the output stream on the east
edge, ring and test on the south edge, and the ten supply taps on the north
edge.

The floorplan check passed all 24 items on the placed DEF. Given the same DEF
with the line buffer set back to R0, it failed three::

  FAIL  macro u_line_ram of engine 0: N at (15.36, 306.18), pins bottom, inside its band, on its west edge
  FAIL  macro keep-outs clear of cells: 2790 cells, such as ('_069575_', 'g_engine[0].u_engine.u_line_buffer.u_line_ram.u_macro')
  FAIL  hold strip along every pin edge: g_engine[0].u_engine.u_line_buffer.u_line_ram.u_macro

Global route
------------

With timing-driven placement alone, global routing stopped with congestion::

  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 160% near (1828.8, 864.0) um.
  [INFO GRT-1286] Routing has little room in the area from (1663.2, 144.0) to (2212.3, 1409.9) um:
  2631 nets must cross its edge, and at these settings the router counts 2853 tracks across it.
  [ERROR GRT-0116] Global routing finished with congestion.

The crowded gcells lie east of node bank 1, where the node table's entries
(``parent``, ``child_match``) were placed densest, up to 870 cells in 100 x
100 um against 300 to 500 elsewhere. Routability-driven placement cut the
placer's own estimate of the worst 1% from 1.58 to 1.11 of the target. The
global route then finished, but 9,875 gcell edges were over the adjusted
capacity (all within the free tracks). Layer adjustments of 0.2 on Metal2,
0.1 on Metal3 and none above left two edges over by one track each before the
repairs, and none after them. The detailed router took 56 s at these
settings, so the lower adjustments cost no time here.

Two faults of the flow came to light on the way. Stages after the clock tree
read the constraints without the tree flag, so port delays counted from time
zero instead of the registers' mean arrival (a probe read -1.73 ns where the
tree step had -0.46). The final stage timed without wires, because the
extraction reaches the timer only through its SPEF. Both are mended, and the
figures below are from the mended flow.

Results
-------

Slack in ns, setup at the slow corner and hold at slow and fast. Placement
and the clock tree use placement estimates of the wires, global and detailed
routing the global routes, final the extracted SPEF. The first routed run
(route-1) is the one that the sign-off below judged. Its electrical check
found 15 ports that meet logic without a buffer, so the placement now starts
with ``buffer_ports`` (42 inputs and 92 outputs), and route-2 is that run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold slow
     - Hold fast
     - Utilization
   * - placement, before setup repair
     - -2.66
     - -1,385
     -
     -
     -
   * - placement
     - -0.61
     - -74
     - (ideal clock)
     - (ideal clock)
     - 66%
   * - clock tree and repair
     - -0.92
     - -138
     - +0.223
     - +0.100
     - 69%
   * - global route and repair
     - -0.72
     - -80
     - +0.231
     - +0.093
     - 69%
   * - detailed route
     - -0.72
     - -82
     - +0.230
     - +0.094
     - 69%
   * - final, extracted (route-2)
     - -0.92
     - -123
     - +0.148
     - +0.056
     - 69%
   * - final, extracted (route-1)
     - -0.96
     - -131
     - +0.169
     - +0.067
     - 69%

The fast corner meets setup by 1.2 ns at every stage. Hold is met at both
corners, the SRAM inputs included; before the repair at global route the
worst hold endpoint was ``u_run_ram.u_macro/B_DIN[1]`` (-0.159 ns).

The detailed route of route-2 ends with no router violation and no antenna
violation, after 143 jumpers and 1 diode::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 7370332 um.
  Total number of vias = 922393.
  [INFO ANT-0002] Found 0 net violations.

Route-1 had 7,366,863 um of wire (Metal2 1.53 m, Metal3 2.39 m, Metal4
1.87 m, Metal5 1.56 m, TopMetal1 0.03 m). The GDS merge drew every cell from
the kit's GDS.

What failed was in the RTL and the clock tree. ``final_paths.txt`` lists the
378 failing endpoints of route-2 by unit. The worst run from the region
filter's fetched entry and the node table's ``child_match`` registers into
the port labels of the merge unit and closure scan, with 2.9 to 3.8 ns of
logic and 1.4 to 1.9 ns of buffers, and 3.2 to 4.1 mm of wire between
endpoints that may stand only 84 um apart, since one select reaches every
table entry. The clock tree was 17 buffers deep (2.9 ns at the slow corner),
and the launch and capture branches of these paths part after the fourth
buffer, so the 5% OCV costs them 0.26 to 0.32 ns of skew.

Sign-off
--------

``signoff run ... --only slack,clocks,electrical,placement,macros,grid,routing,antenna,power,ir``
on route-1 took 28 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid
     - pass (utilization 68.3%, 101,521 placed cells)
   * - routing
     - pass, no router violation, open or short
   * - antenna
     - pass
   * - clocks
     - pass, 33 items
   * - power
     - pass, 111.4 mW on the workload (clock 28.5 mW)
   * - ir
     - pass, 4.3 mV (0.36%) against the limit of 1.6%
   * - electrical
     - fail, 15 ports meet logic with no buffer (mended in route-2)
   * - slack, func and bist
     - fail, -1.29 ns at the slow corner, 376 endpoints; hold +0.056 ns at
       the fast corner
   * - slack, shift
     - fail, -17.77 ns from ``scan_en`` to the scan enable pins

The shift-mode miss was a constraint and not a path: ``scan_en`` had an input
delay of 20 ns against ``ring_clk`` as well as ``clk``, and the sign-off
bounds every path between the two clocks by the 6.25 ns of ``max_delay_ns``.
The shift constraints have since stopped timing that arrival into the other
clock's registers.

The electrical, slack and routing checks were run again on route-2, with the
port buffers and the mended shift constraints (25 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass, 28 items
   * - routing
     - pass, no router violation, open or short
   * - slack, shift
     - pass
   * - hold, every mode
     - pass, +0.054 ns at the fast corner
   * - slack, func and bist
     - fail, -0.89 ns at the slow corner, 405 endpoints, 110 ns in all, from
       ``u_node_table.queued_link_parent[3]`` to ``u_node_table.child_match[16]``

``make current-density`` on the sign-off's currents, at 1.25 times the
workload's power, passes with the worst segments at 45.1% of the limit on
Metal1 rails, 17.8% on Metal5, 5.2% on TopMetal1 and 6.3% on the vias, against
the 70% allowed. It took 30 minutes.

Run times
---------

Wall time and peak memory of each stage, on 8 threads pinned to 8 cores that
other jobs shared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (s)
     - Peak (GB)
   * - floorplan, scan swap, supply grid
     - 10
     - 0.2
   * - seed placement and scan stitch
     - 9
     - 0.2
   * - global placement
     - 41 to 59
     - 1.1
   * - detailed placement and repair
     - 64 to 84
     - 1.1
   * - clock tree and repair
     - 100 to 225
     - 2.2
   * - global route and repair
     - 57 to 122
     - 1.8
   * - detailed route
     - 64 to 120
     - 2.0
   * - final extraction and timing
     - 22
     - 1.3
   * - GDS merge
     - 58
     - 0.7
   * - timing views, each corner
     - 15 to 22
     - 1.0

The spread follows the load of the shared cores. Synthesis (about 1.5
minutes) and the flow to detailed routing took 8 to 12 minutes, and ``make
route-check`` added 20 seconds, well inside the CI's limit.

Not checked here: the kit's DRC and LVS decks, the strict antenna deck, and
the turned line buffer's stacked vias beyond the router's and the sign-off's
routing checks.
