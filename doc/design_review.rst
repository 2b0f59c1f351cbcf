Design review
=============

The plan was reviewed against the requirements alone before design work
started. Each finding below was shown with a concrete failing case, and the
fix is now part of the specification. DR-23 and DR-24 record the change to
one engine that followed the first synthesis. The two-level build later
replaced that change, with the engine hardened once and placed four times
(Review of the partitioned plan), and rows that name the one-engine layout
record the plan of that time. Coverage names the testbench run
(``test=``) and the reference-model case that exercise the case, or the run
record in ``runs/``. The testbench has twelve runs: ``workload``, ``scene``,
``backpressure``, ``config``, ``reset_clk``, ``reset_ring``, ``overflow``,
``sizes``, ``directed``, ``random``, ``tap``, and ``tap`` with faults planted
in the SRAM models (Testbench, Runs). Coverage that has not been run yet is
marked planned.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A 1,024-wide row with three side-lit parts rising 11 to 110 over 100
       columns holds 301 nested nodes, and a ramp of gray x/4 holds 256.
     - serious
     - No deeper macro fits the cycle (the 2P 512x32 macro has 6.56 to 6.86
       ns clock to DOUT at the slow corner). The capacity and its cause are
       stated, overflow output is defined, and the model reports the peak open
       nodes and store entries of every frame.
     - ``test=overflow`` and model case overflow (ramp x/4, then a normal
       frame), peaks of every model case
   * - DR-02
     - Row 0 all 200, later rows alternating 200 and 50, ``area_open`` 1,000.
       The root stays below 1,000 while its child is open, so 512 root runs
       wait and the store overflows.
     - serious
     - A node that reaches ``area_open`` marks itself and all its ancestors
       decided.
     - ``test=overflow``, model case overflow
   * - DR-03
     - Runs N, M, N one a cycle. The second read of N is sampled on the edge
       that writes the first update of N, and N ends one pixel short.
     - serious
     - The read address is compared with both writes in flight, closure folds
       included, and the newest match is forwarded.
     - ``test=directed``, model case directed (N, M, N and a random same-node
       stress). Timing of the update loop with the wider forwarding was
       planned at the routed one-engine layout, which the two-level build
       replaced. The loop is not reported by name, and the engine's slack
       check passes in its whole sign-off run (``runs/signoff.rst``)
   * - DR-04
     - W = 16, all 100. Row 1 reads the line buffer before row 0's run has
       been written back. A 1,024-wide single run does the same, and a blob
       closed at row 1 is joined again at row 2 through its freed label.
     - serious
     - The lookup runs behind the run queue, and a read waits for a pending
       write to its word.
     - ``test=sizes``, model case sizes
   * - DR-05
     - A node with waiting runs closes, its label is given to a new node early
       in the next row, and the old runs leave with the new node's level.
     - serious
     - A closed label is freed only after the compaction has moved its
       waiting runs. Allocation waits if no other label is free.
     - ``test=directed`` and model case directed (255 labels, 16 freed and
       taken again), ``test=overflow`` (merged labels held for a row)
   * - DR-06
     - The closure of frame f runs after frame f + 1 has started, so a blob of
       area 500 on the last row is judged with an ``area_min`` written during
       frame f.
     - serious
     - A configuration belongs to a frame, and every unit switches at its own
       frame boundary.
     - ``test=config``, model case config
   * - DR-07
     - W = 16, H = 130, ``area_open`` 2,080 needs 258 entries for 129 waiting
       runs, because of the row headers.
     - serious
     - Overflow counts entries, headers included, in the RTL and the model.
       The worst case (128 runs at one a row) is stated.
     - ``test=overflow``, model case overflow (store exactly full, one entry
       over)
   * - DR-08
     - W = 16, H = 1, ``area_open`` 17. The only run waits, and at frame end
       its node has no parent.
     - serious
     - The root always qualifies, and runs waiting at frame end take its
       level.
     - ``test=overflow``, model case overflow (that frame, then a normal one)
   * - DR-09
     - After two ring updates the toggle is back at 0, so a ``clk`` reset
       alone sees no change and runs on defaults.
     - serious
     - The ring flips the toggle when it leaves its reset. The ``clk`` side
       loads once after its own reset and holds ``pix_tready`` low until the
       load is done.
     - ``test=reset_clk``, ``test=reset_ring`` (after one and after two
       updates, in mid-traffic, with a transfer in the first cycle after the
       release), model case resets
   * - DR-10
     - The setup of ``MEN``, ``WEN`` and ``REN`` is +0.3 to +0.45 ns (up to
       +0.97 ns at large slews), so a run-store enable decided from the
       updated area misses by 0.67 ns with a macro clock 0.4 ns early.
     - serious
     - Budgets per macro pin from the Liberty, enables straight from
       registers, macro clocks at most 0.15 ns early.
     - two-engine placement and clock tree (``runs/``, cts-1): read-data
       paths pass once their registers are fixed at the macro pins, and the
       macro clock pins lie -0.048 to +0.018 ns from the mean arrival. The
       enable paths by name were planned at the routed one-engine layout,
       which the two-level build replaced. They are not reported by name, and
       the engine's slack check passes in its whole sign-off run
       (``runs/signoff.rst``)
   * - DR-11
     - A shaded bar rising 10 to 150 over 140 columns costs 140 dependent
       reads in every row, 785 pixels per kilocycle.
     - serious
     - Parent and level of every label are held in flip-flops, so a chain
       step takes one cycle and no read.
     - ``test=directed`` and model case directed (that bar over four rows)
       for the function, ``test=scene`` for the rate (goal 980). The rate on
       the bar frame: planned
   * - DR-12
     - The 7-cycle latency cannot hold for a label three alias lookups deep.
     - minor
     - The bound excludes alias lookups, and an RTL assertion checks it.
     - the assertion, in every testbench run
   * - DR-13
     - The root of a 1,024 x 1,024 frame has 2^20 pixels, one more than 20
       bits hold.
     - minor
     - Areas are 21 bits. ``y_max`` is not stored, which frees the bits.
     - model unit test of a region beat with area 2^20. A full-size frame:
       planned
   * - DR-14
     - A reset synchronizer holds its domain for two edges after release, so
       ``ring_shift`` edges there are lost.
     - minor
     - The idle cycles after each release are stated in the interface
       specification. ``trst_n`` acts asynchronously.
     - ``test=reset_ring``, ``test=reset_clk``
   * - DR-15
     - An independent random texture holds about 341 local maxima in a
       1,024-wide row and overflows in row 0.
     - minor
     - The workload frame uses a texture that stays within capacity.
     - ``test=workload``, model case workload (peaks)
   * - DR-16
     - With ``scan_en`` held at 1, capture paths are timed in no mode.
     - minor
     - The shift mode leaves ``scan_en`` free.
     - planned: setup and hold in the shift mode at sign-off
   * - DR-17
     - The SRAM Liberty times ``DOUT`` only from the functional clocks.
     - minor
     - The functional and BIST clock pins of a port share one net.
     - ``test=tap`` (BIST through the TAP). Timing in the BIST mode: planned
   * - DR-18
     - The TAP's flops are in no chain.
     - minor
     - An exclusion, stated with its reason in the specification (Test).
     - planned: scan shift simulation through every chain
   * - DR-19
     - Width and height from the ring can be out of range.
     - minor
     - Clamped as the interface specification defines.
     - ``test=sizes``, model case sizes (fields 0 and 2047, bits above the
       used bits)
   * - DR-20
     - Hold into the SRAM inputs is 0.85 to 1.38 ns at the slow corner, so
       about 3,000 pins need delay cells.
     - minor
     - Strips for the delay cells beyond every macro pin edge.
     - planned: hold at both corners after routing
   * - DR-21
     - Macro power is 130 to 190 mW (line buffer 50 and 63 pJ an access).
     - minor
     - The one-engine grid was derived for an estimated 86 mW and held the
       limit up to about 340 mW. The grid of the two-level build is derived
       in the specification (Supply grid).
     - ``test=workload`` for the activity. The drop at the measured power in
       the whole sign-off runs and the current density at 1.25 times it
       (``runs/signoff.rst``, ``runs/checks.rst``)
   * - DR-22
     - TopMetal1 needs at least 17% coverage a rail, and more with
       alternating taps.
     - minor
     - Strap widths and pitches derived in the specification (Power grid).
     - floorplan check (``make floorplan-check``). Sign-off drop analysis:
       planned
   * - DR-23
     - The engine count was to be set from a synthesized count against a
       placed target.
     - minor
     - ``ENGINES`` was set from the synthesized count, the capacity of one
       sign-off run and the placed target (DR-24).
     - Done: synthesis record in ``runs/`` (83,326 cells an engine by unit,
       158,570 cells at two engines), ``ENGINES`` = 1 at the time, 4 in the
       two-level build
   * - DR-24
     - The plan sizes an engine at 21,000 cells, so that four engines come to
       about 95,000 placed cells. The built engine synthesizes to about
       80,000, mostly the node table's parent and level flip-flops with their
       indexed reads and renames. Four engines give 315,000 cells and two
       about 157,000, above the 150,000 that one sign-off run takes at 130 nm.
     - serious
     - One engine, below the range of 2 to 4, as the requirements allow when
       trial synthesis exceeds one sign-off run. One engine is also the count
       whose placed size comes nearest 95,000. The block was to serve one
       camera in a one-band floorplan. The two-level build replaced this
       fix, with four engines placed two by two (HR-01 to HR-05, and
       specification, Levels).
     - synthesis record and two-engine placement and global-route records in
       ``runs/``. The one-engine synthesis and layout records:
       ``runs/synthesis.rst`` (One engine), ``runs/layout_one_engine.rst``
       and ``runs/layout_closure.rst``

Second review
-------------

A second reading of the plan and the requirements gave five more cases. Each
was added to the model's directed case or to a unit test and run on the design
as it stands.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - Gray ``x/5`` in every row of a 1,024-wide frame with ``area_open``
       64. No node closes before the frame ends, and each stored area grows
       by 5 pixels a row, so 205 runs and a header wait after row 0 and the
       run store overflows in row 1, although the components already reach
       64 pixels at the end of row 0.
     - serious
     - Fixed. At each row end, after the folds, every open node is also
       judged on its open sum, the stored area with the areas of its open
       descendants, and the marks are carried up before the compaction
       (specification, Streaming rules and Row-end closure and compaction).
       The nodes below level 193 are decided at the end of row 0 and their
       runs leave there, so the store peaks at 206 entries.
     - ``test=directed``, model case directed (exact, peak 206 store
       entries). Model tests hold every open node's mark at each row end
       against its flood-filled component area, and lose the frame at row 1
       on the stored area alone
   * - SR-2
     - 120 one-pixel peaks a row at alternating columns, ``area_open`` 2.
       241 labels are in use at a row end, and the next row needs 15 more
       while the closed peaks wait to be freed.
     - serious
     - Already handled. The merge unit waits while the row end runs, and the
       closed labels are free before the next row's first run is merged.
     - ``test=directed``, model case directed (241 labels, exact)
   * - SR-3
     - Two arms of gray 10 join, one becomes an alias, a new peak takes the
       freed label, and a line of gray 20 that hung from the alias closes
       later.
     - serious
     - Already handled. An equal-level merge renames every parent pointer
       that names the merged label in the same cycle, and the merged label is
       held until the end of the row after the merge.
     - ``test=directed``, model case directed
   * - SR-4
     - The single load after ``rst_n`` samples the held configuration while a
       ring update changes it.
     - serious
     - Fixed. ``pix_tready`` stays low until the synchronized toggle has been
       unchanged for 6 ``clk`` cycles after the load, and a change in that
       window loads again (interface specification, Crossing to the engine
       clock).
     - periphery unit test of the configuration crossing, ``test=reset_clk``
   * - SR-5
     - The 4.06 ns budget of ``pix_tready`` counts from the ``clk`` port, so
       the clock tree's insertion delay eats into it.
     - serious
     - Answered by the integration notes. The sign-off port budgets count
       from the mean clock arrival of the registers, and the integration notes
       give the block's insertion delay from the ``clk`` port to that mean at
       every corner, which the chip's clock tree balances. An early branch for
       the port registers alone is not built, because sign-off holds every
       register on a port path within 300 ps of the mean.
     - integration notes, Clocks; the clock arrivals of the whole sign-off
       runs in ``runs/signoff.rst``

Review of the partitioned plan
------------------------------

The plan was revised when the engine became a hardened partition placed four
times. The revision was reviewed in the same way, by reading and arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - HR-01
     - Both rails are vertical TopMetal1 straps, so a tap cannot reach the
       other straps of its rail on TopMetal1, and the north engines leave no
       band for a collector. In the engine, Metal5 straps and Metal1 rails
       are both horizontal and meet only where they overlap.
     - serious
     - Fixed. A 60 um supply band along the north edge holds an outer VDD
       collector under the taps and an inner VSS collector below it. VDD
       straps cross the inner collector on Metal5 bridges; each VSS tap
       reaches its collector on TopMetal1 through a break in the outer
       collector, which a Metal5 bar under it carries across. The engine
       joins its Metal5 supply pins to its rails through vertical Metal4
       straps (specification, Supply grid).
     - the grid and drop checks of both levels' sign-off runs
       (``runs/signoff.rst``); the supply step's connectivity check of each
       level
   * - HR-02
     - With the ring and the crossing in one place, the 468 held bits and
       four toggles climb one channel beside streams, scan and BIST lines,
       about 600 wires against 624 tracks.
     - serious
     - Fixed in the plan. Each engine's configuration registers sit beside
       that engine's pin cluster, and only the ring bus runs between the
       clusters; the TAP and the reset synchronizers stand at the crossing.
     - the top's global route without overflow (``runs/layout_levels.rst``)
   * - HR-03
     - A pin cluster near one end of the engine's edge is 0.15 mm from the
       top's centre in one copy and 2.38 mm in the others.
     - serious
     - Fixed. The cluster stands in the middle of the engine's south edge,
       between node bank 2 and the run store.
     - the floorplan check of both levels
   * - HR-04
     - Engine 1's pixel route is at least 2.5 mm (0.92 ns) against 0.8 ns,
       and a 0.3 ns offset between the levels' clock means costs another
       0.42 ns.
     - serious
     - Fixed. The top route gets 0.95 ns, the levels' means agree within
       0.1 ns at every corner, and the engine's port budgets are 5.11 ns for
       the pixel stream and 3.85 ns for the output stream. Repeater chains on
       Metal4 and Metal5 carry the far engines' streams, and a delay line in
       front of the top's registers matches the engines' insertion delay.
     - the top's slack in its whole sign-off run and the flat timing of both
       levels (``runs/checks.rst``)
   * - HR-05
     - A square engine of 3.30 mm2 makes the top 1.0:1.
     - serious
     - Fixed. The engine is laid out afresh at 2,334.24 x 1,402.38 um
       (3.27 mm2), and the top comes out at 1.6:1.
     - the engine's whole sign-off run and the top's floorplan check
