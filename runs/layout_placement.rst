Placement of the two-engine netlist
===================================

This record belongs to the earlier flat build, before the engine count was
set to one and before the two-level build. Its runs are place-1 to place-3 in
``runs.csv``. The current layouts and their timing are recorded in
``layout_levels.rst`` and ``signoff.rst``.

The netlist of ``ENGINES = 2`` (158,905 cells, 22,564 registers) was placed
with the flow as it stood (``make place``): core 3,068.6 x 1,912.7 um, two
bands of 253 rows, 62% from the floorplan and 66.5% after placement. Timing is
read at the slow corner with scan flops, 5% OCV and the 0.19 ns setup
uncertainty in, on placement estimates of the wires.

Read-data registers far from their macros
-----------------------------------------

Of the failing endpoints, 137 were read-data registers of the SRAM wrappers.
The placer had pulled them towards their loads, up to 1.4 mm from the DOUT
pin, and clock to DOUT leaves under a nanosecond of the period::

  g_engine[0].u_engine.u_region_filter.u_run_ram.read_data[30]$_DFF_P_/D
  from u_macro/A_CLK  slack -0.884  buffers 0.70  wire 0.22  distance 1441 um

The seed step now fixes every register that a macro output drives in the
first three rows beyond the keep-out and the hold strip, at its pin's x. All
384 of them landed within 3.8 um of their pin, and none fails after that. A
first try put them inside the hold strip, which check_placement refuses
(DPL-9532, fixed cells under a placement blockage).

Scan enable as a chain of buffers
---------------------------------

With the read registers fixed, repair_design buffered ``scan_en`` as a chain
of 74 buffers, 8 ns long, and the worst slack fell to -5.30 ns on the scan
enable pins. The stitch step now builds the enable's own tree from the chain
order: 3,216 ``sg13g2_buf_4`` in four levels, each driving eight
neighbours. The enable paths then read -1.35 ns before setup repair and pass
after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before setup repair
     - After setup repair
     - Read-data paths
   * - first placement
     - -3.64 ns, TNS -4,988 ns
     - -1.21 ns, TNS -1,273 ns (trial)
     - -0.86 ns
   * - read registers fixed
     - -5.30 ns, TNS -10,018 ns (scan enable)
     - not run, placement check failed
     - pass
   * - enable tree
     - -3.06 ns, TNS -4,155 ns
     - -1.21 ns, TNS -1,193 ns
     - pass

The detail step now runs ``repair_timing -setup`` before legalization, so the
placed database carries the repaired netlist into the clock tree step.

What was left was in the RTL. The worst paths after repair run 26 to 30 gates
deep through the engine's control state (``u_merge_unit.state``,
``u_closure_scan.active``, ``u_region_filter.fetched_head``) into the node
table's 255 entries, and their wire runs 2.5 to 4.3 mm between endpoints 70 to
870 um apart, because one select reaches every entry. They are listed by unit
in ``placed_paths.txt``. The placed slack missed the plan's 5% of the period
(-0.31 ns) by 0.9 ns.

Not checked here: hold, which is repaired and judged after the clock tree,
and the floorplan check on this run.
