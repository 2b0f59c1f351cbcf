Layout of the two levels
========================

The engine became a hardened partition, laid out once and placed four times by
the top. Both levels were built to GDS in this session, first with the RTL of
the one-engine freeze and then with the open-sum RTL (review case SR-1). The
figures below are the layout flow's own timing on the extracted wires, with
sign-off's capacitance scale; the whole sign-off runs are in ``signoff.rst``.

Engine
------

.. image:: layout_engine.png
   :width: 480
   :alt: the engine's placed cells: line buffer west, node banks 0 and 1 north, node bank 2 and the run store south


The engine keeps the arrangement that closed as one engine: line buffer on
the west edge turned R90, node banks 0 and 1 on the north edge, node bank 2
and the run store mirrored on the south edge. Its outline comes from the
synthesized cells at 62% and an aspect of 1.67, with one-row margins. The
first outline with the open-sum RTL was 2,341.92 x 1,409.94 um, 2,000 um2
over the 3.30 mm2 goal, because of its 7.56 um margins; one-row margins give
2,334.24 x 1,402.38 um (3.27 mm2).

.. list-table::
   :header-rows: 1

   * - Step
     - Cause found
     - Change
     - Setup at slow, ns
   * - first route
     - ``rst_n`` at half the period reached 12,000 reset pins: recovery
       missed by 0.8 ns at the tree step
     - ``rst_n`` budget 1.5 ns from the top's synchronizer at the crossing
     - -0.053
   * - scan ports
     - a chain cut from one third of the curve ended 0.56 mm from its pin,
       and the top's 2.5 ns scan budget could not hold the route
     - chains dealt in turn along the curve and turned to end beside their
       pins; scan ports budgeted like the streams (3.55 ns at the engine)
     - -0.018
   * - pixel input
     - ``pix_tvalid`` reached the skid registers' enables, 0.95 ns with the
       port registers 0.12 to 0.19 ns early
     - an empty skid entry loads the pins every cycle (RTL), and the ECO may
       delay a port register's clock up to 0.2 ns past the mean
     - 0.000
   * - open-sum RTL
     - node table's ``child_match`` compares behind a 2.4 ns fan-out wire
     - ECO useful skew with five passes and a 50 ps hold margin
     - -0.006

The engine's pins stand in three groups: the pixel stream at the south end of
the west edge, the output stream at the south end of the east edge, and the
configuration, BIST, scan, reset and clock pins in the middle of the south
edge between node bank 2 and the run store. They were first placed at the
least spacing, and the top's router found no room to reach 67 pins in 150 um
through the abstract's edge; a least spacing of 1.92 um spreads them.

Top
---

.. image:: layout.png
   :width: 480
   :alt: the top's placed cells: four engines two by two, the channels between them and the supply band along the north edge


The top's outline follows from the engine's: the vertical channel is widened
from 150 um until the two engine columns stand a whole number of TopMetal1
pitches (28.56 um) apart, and the horizontal channel takes what the 1.6:1
outline leaves. With 40 um margins the die is 4,898.96 x 3,061.85 um
(15.0 mm2), with channels of 150.48 um and 157.09 um.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause found
     - Change
     - Setup at slow, ns
   * - first clock tree
     - the two roots at the crossing hung on an unbuffered 2.4 mm net from
       the ``clk`` port (1.76 ns in the root buffers)
     - a repeated trunk to the crossing, one branch of repeaters to each
       engine's clock pin, and the delay line and tree of the top's
       registers behind a root of their own; repair keeps off the trunk
     - -0.617
   * - output pins of engines 1 and 3
     - their port buffers stood in the channel, and 134 routes ran along
       the 20 um strip beside the engines: global-route overflow
     - no stock port buffers; the die's pins stand opposite the engines'
       own pins, and each port that meets an engine gets a buffer beside it
     - routed
   * - far engines' streams
     - 2.7 mm routes took 1.1 ns, about 400 ps/mm, on Metal3 at 1.5 ohm/um
     - repeater chains of sg13g2_buf_16 a millimetre apart, held from
       repair and kept on Metal4 and Metal5; wires estimated as Metal4
     - +0.091 (global route)
   * - reset to the engines
     - the reset synchronizer's net also fed the top's registers, and its
       repaired tree took 1.65 ns to engine 0
     - reset synchronizers and TAP in a region at the crossing, and their
       own repeater chains to the engines' ``rst_n`` and ``bist_start``
     - +0.004
   * - port buffers beside near engines
     - with 20 um margins the 12 um strips took none of them, and the
       routes ran back along the strip: overflow
     - 40 um margins
     - +0.021 (final)
   * - reset to the engines in scan shift (flat timing, top-5)
     - ``rst_n`` reaches the engines' registers through the reset bypass
       with ``test_mode`` high, so the 6.25 ns bound holds from the port to
       each register, across both levels: -0.388 ns, TNS -12.99 ns, to
       engine 3's ``u_closure_scan.ready[171]``. The engine's timing view
       folds its reset tree (about 3.4 ns at slow) into a 2.2 ns setup arc
       on its ``rst_n`` pin, so the top's own timing passed the path with
       room
     - a layout-only bound of 4.6 ns from ``rst_n`` to the engines' ``rst_n``
       pins (``constraints/siderite_mser/func.sdc``, read with
       ``sdc_all_modes``), which leaves the top 2.4 ns of the path; sign-off
       reads the 6.25 ns bound alone
     - +0.194 (final, top-6); flat shift +0.200

A trial that held each engine's configuration registers in a region of the
horizontal channel beside its pin cluster (review case HR-02) made the top's
register tree wider, put the fast corner's means 0.13 ns apart and overflowed
the global route; it was taken out, and the placer keeps those registers near
the crossing.

Clock means
-----------

The delay line in front of the top's registers is as long as makes the slow
corner's means meet. On the final layout of the top the engines' mean (clock
pin arrival plus the engine's own insertion delay from its timing view) and
the top's registers' mean differ by +0.034 ns at the slow corner and -0.020 ns
at the fast corner, inside the 0.1 ns of the plan.
On top-6, flat timing of both final netlists puts the engines' 49,364
registers -0.026 ns (slow) and +0.003 ns (fast) from the top's 482
(``runs/checks.rst``).
