First synthesis of the full RTL
===============================

This record covers synthesis of the block as one flat netlist, at four, two
and one engines, before the two-level build. The synthesized and placed
counts of the engine and the top as they are now built are in
``signoff.rst``.

The whole block was synthesized at ENGINES = 4 against ``constraints/func.sdc``
at the slow corner, flat for the layout and once more with every module kept
for the count by unit (``make synth``, ``make cell-count``). Registers are kept
as written, so the counts include the few percent that this costs.

The first full RTL (engine as of the node-table commit before the tree
priority encoders) gave 315,102 cells and missed the clock by 15 ns. The
estimate named one path::

  Path from g_engine[3].u_engine.u_node_table.valid[245]$_DFF_PP0_/Q to
  g_engine[3].u_engine.u_node_table.decided[4]$_DFF_PP0_/D: ... arrives at 20.840,
  is needed at 5.819, slack -15.021

It was a chain of about 120 ``a21oi``/``o21ai`` cells, a search over the 256
label flags that synthesis kept as a chain. With the searches rebuilt as trees
(``priority_index``), the miss fell to 1.5 ns, and the cell count stayed
above 300,000.

.. list-table:: Flat netlist
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack (ns)
   * - search loops
     - 315,102
     - 46,232
     - 6,612,224
     - -15.02
   * - tree priority encoders
     - 315,791
     - 41,948
     - 6,509,645
     - -1.49

The remaining worst path runs from the closure scan's ``closing`` vector into
the node table's ``parent`` registers::

  Path from g_engine[1].u_engine.u_closure_scan.closing[100]$_DFFE_PP0P_/Q to
  g_engine[1].u_engine.u_node_table.parent[255][1]$_DFFE_PP_/D: ... slack -1.518

The next group is the pixel port into ``u_pixel_input.start_config``
(-0.83 ns against the 2.0 ns budget of the pixel inputs).

Count by unit
-------------

Counts are from the netlist that keeps every module (338,586 cells, some
7% above the flat netlist, since no logic crosses a module boundary). A
unit's cells include those of the units inside it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Registers in all
   * - mser_engine
     - 4
     - 83,326
     - 40,396
   * - node_table
     - 4
     - 53,043
     - 24,128
   * - closure_scan
     - 4
     - 15,090
     - 5,312
   * - region_filter
     - 4
     - 5,101
     - 3,800
   * - merge_unit
     - 4
     - 4,679
     - 2,660
   * - run_detector
     - 4
     - 2,470
     - 1,892
   * - upper_scan
     - 4
     - 1,592
     - 992
   * - pixel_input
     - 4
     - 1,205
     - 1,104
   * - label_writer
     - 4
     - 926
     - 768
   * - output_stream
     - 4
     - 525
     - 528
   * - engine_bist
     - 4
     - 427
     - 148
   * - line_buffer
     - 4
     - 216
     - 820
   * - config_ring
     - 1
     - 3,363
     - 1,014
   * - config_sync
     - 1
     - 1,669
     - 468
   * - jtag_tap
     - 1
     - 224
     - 66

The plan's estimate is 21,000 cells an engine and 95,000 placed cells in all.
The engine comes out four times larger, and the node table alone holds 6,032
registers an engine: ``parent`` and ``level`` of all 256 labels (4,096 bits)
and five 256-bit flag vectors, with indexed reads of 8 of 2,048 bits that
synthesis names as the largest share of the gates (BASE-010). The block is
also twice the 150,000 cells that one sign-off run fits on this machine at
130 nm, and the standard cells alone take about 4.6 mm2 against the 1.6 mm2
that the floorplan assumes.

Two engines
-----------

With ``ENGINES`` set to 2 in the package, the flat netlist (RTL at the region
filter's compaction queue) has 158,570 cells, 22,592 of them registers, and
an area of 3.33 mm2 with the ten macros. The estimate misses the clock by
0.73 ns, on the path from ``u_region_filter.compact_active`` to
``u_merge_unit.read_staged``. The netlist that keeps every module has 158,967
cells, of which the node table is 48,893 an engine. The count is still above
the 150,000 cells of one sign-off run, before scan and repair add theirs.

``make eqcheck`` proved the 156,412-cell netlist of the RTL just before that
commit equal to its RTL in one minute (exit 0, registers free, three clocks,
``control_rule: off``, ten macros compared at their pins).

What was not checked
--------------------

The netlist was not placed, so every figure above is the synthesis estimate
with ideal clocks. ``make signoff-early`` passed lock, sdc (34 items),
constrained (26) and exceptions (3) in all three modes on the four-engine
netlist in 9.5 minutes and on the two-engine one in 4.8::

  PASS  exceptions   3 of 3 items passed, 234 s
  PASS  constrained  26 of 26 items passed, 235 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, trst_n
  PASS  sdc          34 of 34 items passed, 236 s

The scan ports drive nothing before stitching, so the early check did not
judge them, nor whether every exception matches a path through them. The
crossing entries were checked only on a stand-in engine with the real
periphery, where ``--only crossings`` passed with ``trst_n`` and the resets in
shift mode listed as not verified.

One engine
----------

Two engines give about 157,000 synthesized cells, above the 150,000 that one
sign-off run takes at 130 nm, so the engine count went below its range of 2
to 4, and one engine is also the count whose placed size lies nearest the
95,000-cell target. ``ENGINE_COUNT`` in ``rtl/mser_pkg.sv`` was set to 1. It
was later set back to 4, when the engine became a partition hardened once and
placed four times by the top (specification, Levels).

At commit 99d7e2a (the RTL after two rounds of timing work in the engine) the
flat netlist has 81,997 cells, 11,515 of them registers, and 1.68 mm2 with the
five macros. The estimate before repair is -0.94 ns, and the layout estimate
-0.01 ns. ``make place`` on a clean clone of that commit placed 96,711 cells
(11,461 of them scan flops) at 66.3% utilization on a die of 2,219.04 x
1,409.94 um, with a worst slack of -0.30 ns and a total of -5.52 ns at the
slow corner, scan flops, 5% derates and 0.19 ns uncertainty included.

.. list-table:: Count by unit, one engine, every module kept (79,857 cells)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - mser_engine
     - 78,353
     - 11,079
   * - node_table
     - 48,886
     - 6,354
   * - closure_scan
     - 11,480
     - 1,364
   * - region_filter
     - 6,096
     - 1,207
   * - merge_unit
     - 4,806
     - 691
   * - run_detector
     - 4,394
     - 812
   * - upper_scan
     - 1,554
     - 248
   * - pixel_input
     - 1,189
     - 276
   * - label_writer
     - 973
     - 192
   * - config_ring
     - 857
     - 255
   * - output_stream
     - 518
     - 132
   * - config_sync
     - 431
     - 123
   * - engine_bist
     - 409
     - 37
   * - jtag_tap
     - 192
     - 54
