Global route of the two-engine layout
=====================================

This record belongs to the earlier flat build, before the engine count was
set to one and before the two-level build. Its runs are cts-1 and groute-1
in ``runs.csv``. The current layouts are recorded in ``layout_levels.rst``
and ``signoff.rst``.

The clock-tree database of run cts-1 (WNS -1.34 ns, TNS -1,462 ns, hold
+0.10 ns with the 0.1 ns margin) was routed globally on Metal2 to TopMetal1
with the adjustments of ``flow/config/route.tcl``. The route stopped with
congestion after 61 s::

  [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 1158% near (648.0, 849.6) um.
  [WARNING GRT-1285] 3484 nets must cross the edge of the area from (0.0, 0.0) to (3107.5, 864.0) um,
  but at these settings the router counts 2386 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The line at y = 864 um runs along the north macro row of engine 1 (line
buffer and node banks 0 and 1), which stands back to back with the south row
of engine 0. Only the 40 um channels between the macros are open to the
vertical routes there, and the worst gcell lies in the channel west of node
bank 0.

The placed database shows why so many nets cross. Of the 10,884 named cells
(registers and macro wrappers) of each engine, 5,081 of engine 0 and 5,141 of
engine 1 lie in the other engine's band, so the engines' own logic runs across
the macro rows. The floorplan gives each engine a band, but nothing held the
placer to it.

A fence of each engine's cells was tried. The netlist is flat, so only
registers keep their unit's name, and the placer closes a region to every
cell outside its group (GPL-9040). The unnamed logic, the scan enable tree and
the top level then had no rows (GPL-0303), and the fence was taken out
again.

The next steps proposed then were to give each engine's combinational cells
the engine of the registers they connect to before the seed placement, and to
fence the bands less than full height so that the ring, the TAP and the scan
enable tree keep rows of their own, or else to start the seed placement from
each engine's cells gathered in its band. They were not run, and the next
layouts were of one engine (``synthesis.rst``, One engine). Detailed routing,
fill, the GDS merge, the final views and the sign-off run were not reached on
this layout.
