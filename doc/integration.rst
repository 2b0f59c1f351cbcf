Integration notes
=================

``siderite_mser`` is delivered as one hard block in IHP SG13G2 with four
engines (``ENGINES`` = 4), one camera each. It is built in two levels: the
engine, ``mser_engine``, is laid out once as a hardened partition of
2,339.04 x 1,402.38 um with its five SRAM macros, and the top places it four
times, two by two, with the south row mirrored (MX). A vertical and a
horizontal channel cross at the centre and hold the top's logic: the register
ring, the configuration crossing, the TAP, the reset synchronizers and the
repeaters of the long stream routes. The block's outline is 4,932.32 x
3,082.70 um (15.2 mm2, 1.6:1). It routes signals on Metal1 to Metal5, carries
its supply straps on TopMetal1, and leaves TopMetal2 free over its whole area
for the chip's supply mesh. Pixel ports are on the west edge, output streams
on the east edge, the ring, test and scan ports on the south edge and the
supply taps on the north edge.

Levels
------

.. list-table::
   :header-rows: 1

   * - Engine
     - Place
     - Orientation
     - Streams
   * - ``g_engine[0].u_engine``
     - north-west
     - R0
     - pixel pins on the die's west edge beside the engine, output stream
       along the horizontal channel to its east mouth
   * - ``g_engine[1].u_engine``
     - north-east
     - R0
     - pixel stream from the channel's west mouth, output pins on the die's
       east edge beside the engine
   * - ``g_engine[2].u_engine``
     - south-west
     - MX
     - as engine 0
   * - ``g_engine[3].u_engine``
     - south-east
     - MX
     - as engine 1

The engine's own pins stand at the south end of its west edge (pixel stream),
at the south end of its east edge (output stream) and in the middle of its
south edge (configuration, BIST, scan, reset and clock); mirrored, the south
row's clusters face the horizontal channel too. The engine's supply pins are
its horizontal Metal5 straps, which the top's TopMetal1 straps cross; its
abstract gives each strap as one rectangle a crossing, centred on it, so that
a drop analysis of the top draws the engine's current where the top's straps
feed it (specification, Supply grid). The
engine is timed at the top by its own Liberty views, so the top's sign-off
leaves out the paths inside it; the flat timing of both levels together is
the project's own check (``runs/checks.rst``).

Supply
------

The block has no supply ring and no other supply pins than ten taps on
TopMetal1 along its north edge. The chip's mesh must drop onto every tap
through TopVia2.

.. list-table::
   :header-rows: 1

   * - Tap
     - Net
     - Centre
     - Shape
   * - ``k`` = 0, 2, 4, 6, 8
     - VDD
     - ``x = (2k + 1) W / 20`` from the west die edge
     - 20 x 8 um pin on TopMetal1 at the north die edge, on a 220 um pad
   * - ``k`` = 1, 3, 5, 7, 9
     - VSS
     - ``x = (2k + 1) W / 20``
     - 20 x 8 um pin on TopMetal1 at the north die edge, on a 220 um pad

``W`` is the die width, so the taps are about 490 um apart. The exact
coordinates are in the LEF abstract and in ``signoff/siderite_mser.sources.toml``,
which the supply step writes. The workload run (all four engines on the
high-texture frame, functional mode, typical corner) draws 537 mW
in the top's whole sign-off run (``runs/signoff.rst``, clean-clone run 2), so
each tap carries about 90 mA, and 112 mA at 1.25 times that
power. TopVia2 allows 10 mA a cut in the technology LEF, so a tap needs at
least 16 cuts to stay under 70% of that limit; a 20 x 8 um pin holds
far more.

Inside the block a supply band along the north edge holds two collectors: the
outer one (VDD) near the edge and the inner one (VSS) below it. TopMetal1
straps of both rails run from the band over the whole die, engines included,
and meet every Metal5 supply strap of an engine that they cross.

The block's share of the static drop is 2% a rail at 1.25 times peak power
(1.6% at the workload's power), measured from the taps down to the cells, and
shared out between the levels: 0.9% for the top's taps, collectors and straps
and 0.7% for the engines' own grids. The drop of the chip's mesh down to the
taps adds to it and must fit in the chip's own share. The grid assumes that
the five taps of a rail are at one potential. Measured in the whole runs at
the workload's power: the engines' own grids drop 0.068% (VDD) and 0.072% (VSS), and the
top's 0.432% (VDD) and 0.266% (VSS) (``runs/signoff.rst``, top run 3), sums of 0.50% and 0.34%. The sign-off's analysis joins each engine's
supply pin in one node; the project's estimate with the engines taken apart
into their Metal5 straps (``runs/checks.rst``) gives the top 1.36% (VDD) and 1.44% (VSS), most of
it at the ends of the tap row, where a rail's nearest tap stands 735 um in
from the die's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Notes
   * - ``clk``
     - 160 MHz, 20 MHz in scan shift
     - west edge, at the horizontal channel
     - engines and memory BIST, BIST runs at the full rate
   * - ``ring_clk``
     - 20 MHz
     - south edge
     - asynchronous to ``clk``
   * - ``tck``
     - 20 MHz
     - south edge
     - asynchronous to both

The constraints assume a driver as strong as ``sg13g2_buf_8`` on each clock
pin. The ``clk`` port drives a repeated trunk to the channels' crossing,
where one branch of repeaters runs to each engine's clock pin and a delay line
leads into the tree of the top's own registers. The line matches the engines'
internal insertion delay, so that the top's registers and the engines'
registers share one mean arrival, within 0.1 ns at every corner.

The block's insertion delay of ``clk``, from the port to its registers' mean,
is what the chip's clock tree must balance. It is written with each timing
view of the final layouts, in the files ``LEVEL_CORNER.insertion`` beside
the views. The figures below come from ``make views`` on the layouts of
release 1.0 (runs engine-6 and top-7 in ``runs/runs.csv``, rebuilt by
clean-clone run 4 of commit 645e045):

.. list-table::
   :header-rows: 1

   * - Corner
     - Block, ``clk`` port to the registers' mean
     - Engine, its ``clk`` pin to its registers' mean
   * - slow, 1.08 V, 125 C
     - 3.18 ns
     - 1.65 ns
   * - typical, 1.20 V, 25 C
     - 2.03 ns
     - 1.05 ns
   * - fast, 1.32 V, -40 C
     - 1.41 ns
     - 0.72 ns

The delay is contained in the arcs of the block's Liberty views, but must be
added to the chip's budget wherever the chip works from the port budgets
below. An early branch of the tree for the port registers alone is not built:
sign-off holds every register on a port path within 300 ps of the mean, and
the engines' port registers lie in four places across the die.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers, that is
the edge at the block's clock pin plus the insertion delay. The figures below
are the chip's share of each path at the slow corner. Inputs must be valid
and outputs are sampled relative to that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share
     - Driver and load assumed
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser`` in
     - ``clk``
     - 4.06 ns input delay
     - ``sg13g2_buf_1``
   * - ``pix_tready`` out
     - ``clk``
     - 4.06 ns output delay
     - 20 fF
   * - ``out_tready`` in
     - ``clk``
     - 2.8 ns input delay
     - ``sg13g2_buf_2``
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast`` out
     - ``clk``
     - 2.8 ns output delay
     - 20 fF
   * - ``ring_din``, ``ring_shift``, ``ring_update`` in, ``ring_dout`` out
     - ``ring_clk``
     - 20 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - 20 ns (``tdo`` changes on the falling edge)
     - ``sg13g2_buf_2``, 20 fF
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``clk`` (chains 0 to 14), ``ring_clk`` (chain 15); chains 0 to 11 run
       through the engines, three each (engine ``n`` holds chains ``3n`` to
       ``3n + 2``)
     - 40% of the period
     - ``sg13g2_buf_2``, 20 fF
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - none
     - asynchronous, the block bounds its own path from the pin to 6.25 ns
     - ``sg13g2_buf_2``

Hold is checked with zero external delay at both corners. The pixel budget
assumes that the ISP's last stage drives the stream unregistered from beyond
the frame-buffer macros, as the requirements state. ``test_mode`` and
``scan_en`` must be held low outside scan test.

Reset sequencing
----------------

Each reset can be asserted at any time and alone, and the interface
specification (Resets) states what it does and how many cycles stay idle after
its release. The clocks must run for a release to take effect, because
``rst_n`` and ``ring_rst_n`` are released through synchronizers. A power-up
sequence that needs no waiting between the steps is:

#. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low while the clocks start.
#. Release ``ring_rst_n`` and program the ring (below), starting at the third
   rising edge of ``ring_clk`` after the release.
#. Release ``rst_n``. ``pix_tready`` rises after at least 10 ``clk`` cycles,
   once the engines have loaded the held configuration.
#. Release ``trst_n``, or leave the TAP in Test-Logic-Reset.

The order of steps 2 and 3 is free, but no frame may start until 5 ``clk``
cycles after the third rising edge of ``ring_clk`` after ``ring_rst_n`` is
released. The held configuration takes the reset values on that edge, the
first on which ``ring_shift`` and ``ring_update`` act, and the engines load
them 2 to 5 ``clk`` cycles later (interface specification, Crossing to the
engine clock); after power-up it holds no defined value before that edge.
An engine uses the configuration that is held when a frame's first pixel is
accepted, so a ring update after ``rst_n`` takes effect from the next frame.

Ring programming
----------------

The ring holds 17 bytes an engine, so 68 bytes as built, with the field map
in the interface specification (Configuration ring). A host writes it as
follows:

#. Shift in ``17 E`` bytes on ``ring_din`` with ``ring_shift`` high, engine
   ``E - 1``'s byte 16 first and engine 0's byte 0 last. Multi-byte fields
   are little-endian.
#. Raise ``ring_update`` for one edge with ``ring_shift`` low. The whole ring
   is copied into the held configuration.
#. Each engine takes the new configuration at its next frame start. A frame in
   progress finishes with the configuration it started with.

``ring_dout`` shows the last stage, so shifting ``17 E`` more bytes reads the
ring back in the order it was written. The held configuration is not read
back. Width and height are clamped by the engines, so any field value is safe.

Memory BIST through the TAP
---------------------------

BIST runs March C- on all 20 macros at once, five in each engine, at the
``clk`` rate. ``clk`` must
run at its functional rate and ``rst_n`` must be released. The instruction
register is 4 bits wide, and the codes are in the interface specification
(Test access port).

#. Reset the TAP, with ``trst_n`` or through ``tms``.
#. Load MBIST_START (4'b0100), shift a 1 into its data register and pass
   Update-DR. BIST starts on every engine.
#. Wait about 2,570 ``clk`` cycles (16 us at 160 MHz). ``pix_tready`` and
   ``out_tvalid`` stay low meanwhile, and a frame in progress is lost.
#. Load MBIST_STATUS (4'b0101) and shift out its ``2E`` bits. Bit ``2n`` is
   engine n's done and bit ``2n + 1`` its pass. Repeat until every done bit is
   set.

Done and pass stay until the next start or ``rst_n``. A ``trst_n`` during a
run leaves it running, and its result can still be read.

Scan test
---------

The block has 16 scan chains, each from its ``scan_in[k]`` to its
``scan_out[k]`` on the south edge, stitched by location in the layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Path
   * - 0 to 11
     - ``clk``
     - 4,132 or 4,133 each
     - chain ``k`` of engine ``n`` is the block's chain ``3n + k``, through
       the engine's ``scan_in[k]`` and ``scan_out[k]`` pins
   * - 12 to 14
     - ``clk``
     - 160 each
     - the top's own ``clk`` registers
   * - 15
     - ``ring_clk``
     - 1,016
     - the top's ``ring_clk`` registers (register ring and held
       configuration)

The TAP's registers on ``tck`` are in no chain. 51,088 registers are in
chains in all (``runs/checks.rst``, scan shift on the final netlists of
release 1.2, run 8). Shift procedure:

#. Hold ``test_mode`` high for the whole test. The resets then come straight
   from the ``rst_n`` and ``ring_rst_n`` pins, past their synchronizers, and
   the clock gates stay open; hold both resets high.
#. Raise ``scan_en``, and step ``clk`` and ``ring_clk`` at 50 ns (20 MHz)
   for as many cycles as the longest chain (4,133), applying ``scan_in`` and
   sampling ``scan_out`` as the shift constraints give (40% of the period,
   ``constraints/siderite_mser/shift.sdc``).
#. Lower ``scan_en`` for the capture cycle, then shift again.

In every cycle of scan test, shift and capture alike, ``clk`` rises at 0 ns
and ``ring_clk`` at 10 ns, each high for 25 ns. The two clocks never capture
on one edge, so the configuration registers on ``clk`` capture the held
configuration of ``ring_clk``'s previous edge, with 40 ns of setup and 10 ns
of hold. ``scan_en`` and ``test_mode`` change up to 20 ns after
``ring_clk``'s edge, so between 10 and 30 ns after ``clk``'s, and both
clocks' registers take them on their next edge. ``scan_in[15]`` and ``scan_out[15]`` are timed
against ``ring_clk``. The shift constraints time these waveforms.

Hand-off views
--------------

``make views`` builds the views of a level (``TOP=mser_engine`` or the top)
from its final database into ``build/LEVEL/layout/views/``. The timing views
are written one corner a session, from the functional constraints without
the ports' driving cells, which would otherwise count into every arc.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS, the cells, the SRAM macros and (at the top) the engines merged
     - ``LEVEL.gds``
     - ``make gds``, then ``make views`` copies it
   * - scan-inserted netlist of the routed level
     - ``LEVEL.v``
     - ``make final``, copied by ``make views``
   * - SDC of every mode
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc`` (the engine's own for
       ``mser_engine``)
     - copied from ``constraints/LEVEL/`` by ``make views``
   * - abstract LEF: outline, signal pins, supply pins (the engine's Metal5
       straps, the top's ten taps), obstructions
     - ``LEVEL.lef``
     - ``make views``, in the slow corner's session
   * - Liberty of every corner, with the insertion delay of ``clk``
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``,
       ``LEVEL_CORNER.insertion``
     - ``make views``, one session a corner
   * - SPEF of every corner
     - ``LEVEL.spef`` (the extraction as written), ``LEVEL_slow.spef``,
       ``LEVEL_typ.spef``, ``LEVEL_fast.spef`` (capacitance scaled 1.12, 1
       and 0.88, as sign-off reads each corner)
     - ``make views``
   * - pin and tap table (below)
     - ``doc/pins_LEVEL.rst``
     - ``make views``, by ``scripts/pin_table.py`` from the final DEF
   * - scan chains in shift order
     - ``build/LEVEL/layout/stitch/scan_chains.json``
     - ``make place`` (the stitch step)
   * - supply reports: static drop and current density at 1.25 times peak
     - ``runs/checks.rst``, ``runs/signoff.rst``
     - the sign-off run's ``ir`` check, ``make current-density``

Pins and taps of the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_siderite_mser.rst

Pins of the engine
~~~~~~~~~~~~~~~~~~

.. include:: pins_mser_engine.rst

Not checked
-----------

* The block's own static drop is measured from the ten taps at one
  potential; the chip's mesh down to the taps is the chip's to check.
* DRC ran the kit's KLayout deck without density at both levels, and
  without its extra rules at the engine (with them at the top); the macros
  are black boxes in DRC and LVS.
* Power comes from the workload run at the typical corner without cell
  delays, so glitch power is left out; the drop is static only.
* No test patterns were generated: the scan chains are shown to shift
  (``runs/checks.rst``), not to detect faults.
* BIST was simulated on the final netlists without their timing.
