RTL coverage
============

This record belongs to the earlier flat build of one engine, before the
two-level build. The coverage of the engine and the top as they are now
built is in ``signoff.rst``.

``make coverage`` runs the sign-off coverage check alone, which counts lines
and branches of the RTL over all eleven testbench runs. The figures below are
from the RTL and testbench at commit 225ff0b. No exclusion is configured.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Total
     - Percent
     - Bar (%)
   * - Lines
     - 1,624
     - 1,652
     - 98.3
     - 90
   * - Branches
     - 713
     - 759
     - 93.9
     - 90

Both measures pass. The 46 branch points that no run reaches are listed in
``coverage/uncovered.txt`` of the run folder and grouped by unit here, with
the line numbers of that commit and a test that would reach them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Not reached
     - Proposed test
   * - ``jtag_tap``
     - 14
     - Pause-DR, Pause-IR and both Exit2 states, Exit1 to Pause, and
       Capture-DR or Capture-IR left with ``tms`` high (lines 60 to 71)
     - In the TAP run, pause an IDCODE read and an instruction scan halfway
       and resume them, and pass through Capture-DR to Update-DR without a
       shift. The IDCODE and the instruction must come out unchanged.
   * - ``merge_unit``
     - 15
     - the node-table command port busy in the found and loop states (343,
       364, 501, 586, 750, 762), arms of the loop's exit test (352, 359, 582,
       756), a tentative loop step whose own label is not ``node_y`` (588), a
       finish that waits for the release path (511, 777), the skip state at
       a frame end (529), and the default state (531)
     - A frame of long merge chains (nested rings of alternating gray
       levels) with ``out_tready`` low for bursts of several hundred cycles,
       so that commands and releases back up. A frame lost to overflow whose
       last row is skipped.
   * - ``closure_scan``
     - 6
     - the alive walk with no touched label left (132, 307), a fold waiting
       for judge credit or the command port (159, 385), a lost row that is
       not the frame's last (299), and the default state (423)
     - Node-table overflow in the middle of a frame, followed by more rows,
       and output backpressure during row-end folds.
   * - ``region_filter``
     - 3
     - a compaction that ends on a kept entry (145), and two default arms
       (175, 376)
     - A row end whose last run-store entry belongs to a region that stays
       open.
   * - ``upper_scan``
     - 3
     - the scan of the row above still active after its column has left the
       range, with the emit slot free or busy (139, 140)
     - Runs that end at the right edge of frames whose width is not a
       multiple of four, under output backpressure.
   * - ``engine_bist``
     - 2
     - the idle arm without a start (76), and a read that does not match
       (135)
     - None in the testbench. The controller's clock is gated off while it
       is idle, so line 76 is never clocked, and a mismatch needs a faulty
       macro model. ``make bist-gates BIST_CORRUPT_WORD=17`` reaches the
       mismatch on the netlist, outside this measure.
   * - ``config_sync``
     - 1
     - a height above 1024, clamped to 1024 (26)
     - In the configuration run, program a height of 2047 and check that a
       frame ends after 1024 rows.
   * - ``reset_sync``
     - 1
     - ``test_mode`` high (19)
     - A run with ``test_mode`` high in which ``rst_n`` reaches the engines
       without the two synchronizer cycles.
   * - ``node_table``
     - 1
     - the default arm of a state case (613)
     - None. Like the other default arms above, it is reached only from a
       state code that no transition produces.

The five default arms and the idle arm of ``engine_bist`` cannot be reached
by any input. They are left counted, and together they hold the branch figure
about 0.8 points below what the reachable code gives.
