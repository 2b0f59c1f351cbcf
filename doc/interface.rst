Interface
=========

siderite-mser has one clock domain for the engines (``clk``), one for the
configuration ring (``ring_clk``) and one for the test access port (``tck``).
``E`` is the engine count, set by the top-level parameter ``ENGINES`` in the
range 2 to 4. The block is built with ``E`` = 4. Engine *n* owns bits
``[8n+7:8n]`` of ``pix_tdata``, bits ``[64n+63:64n]`` of ``out_tdata`` and bit
*n* of every other per-engine port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - engine clock, 160 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``pix_tdata``
     - in
     - 8E
     - clk
     - gray value of one pixel
   * - ``pix_tvalid``
     - in
     - E
     - clk
     - pixel valid
   * - ``pix_tlast``
     - in
     - E
     - clk
     - last pixel of a row
   * - ``pix_tuser``
     - in
     - E
     - clk
     - first pixel of a frame
   * - ``pix_tready``
     - out
     - E
     - clk
     - engine accepts a pixel
   * - ``out_tdata``
     - out
     - 64E
     - clk
     - output beat
   * - ``out_tvalid``
     - out
     - E
     - clk
     - output beat valid
   * - ``out_tlast``
     - out
     - E
     - clk
     - end-of-frame beat
   * - ``out_tready``
     - in
     - E
     - clk
     - sink accepts a beat
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_din``
     - in
     - 8
     - ring_clk
     - byte shifted into the ring
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the ring by one byte
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - copy the ring into the held configuration
   * - ``ring_dout``
     - out
     - 8
     - ring_clk
     - last byte of the ring
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - tck falling
     - TAP data out
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronizers and enables clock gates
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk or ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk or ring_clk
     - scan chain outputs

All streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk``
where both ``tvalid`` and ``tready`` are high. ``out_tvalid`` never falls
before its beat transfers, and ``out_tdata`` is stable while it waits.
``pix_tready`` can fall in any cycle.

Chains 0 to 11 run through the engines, three in each, and chains 12 to 15
through the top's own registers (see the specification, Test). Each level's
RTL ties the ``scan_out`` of its own chains low, and its layout stitches the
chains.

Pixel stream
------------

A frame is ``H`` rows of ``W`` pixels in raster order, ``W`` and ``H`` taken
from the configuration that is in force when the frame's first pixel is
accepted. The engine counts columns and rows itself. Framing is checked as
follows.

* While no frame is open, pixels without ``pix_tuser`` are accepted and
  dropped. A pixel with ``pix_tuser`` opens a frame and is its pixel (0, 0).
* Inside a frame, exactly ``W * H`` pixels are taken. ``pix_tlast`` must be
  high on column ``W - 1`` and low elsewhere, and ``pix_tuser`` must be low
  after the first pixel. A mismatch sets the framing-error flag of the frame's
  end-of-frame beat and changes nothing else.
* The frame closes after its last pixel. Output for it ends with its
  end-of-frame beat.

Output stream
-------------

Each engine writes a sequence of 64-bit beats for each frame. Bits [63:60] give
the beat type. ``out_tlast`` is high on the end-of-frame beat alone.

.. list-table:: Run beat (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 4'h1
   * - 59:50
     - row ``y``
   * - 49:40
     - first column ``x_start``
   * - 39:30
     - last column ``x_end``
   * - 29:8
     - zero
   * - 7:0
     - area-opened value of the run

.. list-table:: Region beats (type 2, then type 3)
   :header-rows: 1

   * - Bits
     - Type 2 field
     - Type 3 field
   * - 63:60
     - 4'h2
     - 4'h3
   * - 59:52
     - level
     - (59:50) ``x_min``
   * - 51:21
     - zero
     - (49:40) ``x_max``, (39:30) ``y_min``, (29:20) ``y_max``, rest zero
   * - 20:0
     - area
     - zero

A region is always written as a type 2 beat immediately followed by its type 3
beat.

.. list-table:: End-of-frame beat (type 15, ``out_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 4'hF
   * - 59:52
     - frame number, modulo 256: the count of end-of-frame beats written
       since ``rst_n``
   * - 51:36
     - regions written for the frame, modulo 2^16
   * - 35:16
     - runs written for the frame, modulo 2^20
   * - 15:3
     - zero
   * - 2
     - framing error
   * - 1
     - run-store overflow
   * - 0
     - node-table overflow

Order
~~~~~

Inside a frame, run beats and region pairs can come in any order. Every run of
an exact frame is written exactly once, and every region exactly once. The
end-of-frame beat of frame *f* comes after every other beat of frame *f* and
before any beat of frame *f + 1*.

Overflow
~~~~~~~~

When the node table needs a 256th label, or the run store a 257th entry, the
frame is lost. The engine sets the matching flag, writes no further run or
region beat for that frame, takes the rest of its pixels at the normal rate,
and writes the end-of-frame beat with the counts of the beats actually
written. Beats written before the overflow stand as written. The next frame
starts from an empty node table and run store, and is exact.

Configuration ring
------------------

The ring is a shift register of ``17 E`` byte stages (68 as built) clocked by
``ring_clk``. On each rising edge with ``ring_shift`` high, ``ring_din`` enters
stage 0 and every stage moves one place on. ``ring_dout`` shows the last
stage. On a rising edge with ``ring_update`` high and ``ring_shift`` low, the
whole ring is copied into the held configuration. ``ring_update`` with
``ring_shift`` high does nothing. The byte shifted in first ends in the last
stage, so a host writes engine ``E-1``'s byte 16 first and engine 0's byte 0
last.

Stage ``17 n + b`` holds byte *b* of engine *n*. Fields are little-endian.

.. list-table:: Engine register map
   :header-rows: 1

   * - Bytes
     - Field
     - Used bits
     - Reset value
     - Rule
   * - 0 to 1
     - ``width``
     - 10:0
     - 1024
     - clamped to 16 .. 1024
   * - 2 to 3
     - ``height``
     - 10:0
     - 1024
     - clamped to 1 .. 1024
   * - 4 to 6
     - ``area_min``
     - 20:0
     - 32
     -
   * - 7 to 9
     - ``area_max``
     - 20:0
     - 1,048,576
     -
   * - 10 to 12
     - ``area_open``
     - 20:0
     - 0
     -
   * - 13
     - ``level_min``
     - 7:0
     - 0
     -
   * - 14
     - ``level_max``
     - 7:0
     - 255
     -
   * - 15
     - ``stability_step``
     - 7:0
     - 4
     -
   * - 16
     - ``growth_max``
     - 7:0
     - 64
     - growth limit in 1/256 of the area

Bits above the used bits are ignored. Width and height are clamped after the
used bits are taken, so a width field of 0 gives 16 and one of 2047 gives
1,024.

A configuration belongs to a frame. The held configuration is sampled when a
frame's first pixel is accepted, and the engine uses that copy for every step
of the frame, closure of its last row and its end-of-frame beat included. An
update during a frame takes effect from the next frame.

Crossing to the engine clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held configuration crosses to ``clk`` as held data qualified by a toggle.
The held data changes only on a ``ring_clk`` edge that flips the toggle: every
update, and the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
the first on which ``ring_shift`` and ``ring_update`` act. The ``clk``
side loads the held data on every change of the synchronized toggle. After
``rst_n`` it also loads once, on the third ``clk`` edge, and keeps
``pix_tready`` low until the synchronized toggle has stayed unchanged for 6
``clk`` cycles after that load. A change in that window loads again and
restarts the count, so a load can never mix two updates.

A frame whose first pixel is accepted 5 or more ``clk`` cycles after the
``ring_clk`` edge of an update uses that update, one accepted less than 2
cycles after it the configuration before, and one in between either of the
two, whole.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Idle after release
   * - ``rst_n``
     - engines, their output streams, BIST controllers, the ``clk`` side of
       the configuration crossing
     - ``pix_tready`` stays low for at least 10 ``clk`` cycles after
       ``rst_n`` rises with ``test_mode`` low (9 with ``test_mode`` high,
       because the synchronizer is bypassed)
   * - ``ring_rst_n``
     - ring stages, to the register map's reset values, which ``ring_dout``
       reads back; toggle. The held configuration keeps its value through the
       reset and takes the reset values on the third rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises, the first on which
       ``ring_shift`` and ``ring_update`` act. After power-up it has no
       defined value before that edge
     - ``ring_shift`` and ``ring_update`` are ignored on the first 2 rising
       edges of ``ring_clk`` after ``ring_rst_n`` rises
   * - ``trst_n``
     - TAP controller, to Test-Logic-Reset with IDCODE selected
     - none

Each reset is asserted asynchronously. ``rst_n`` and ``ring_rst_n`` are
released through two-stage synchronizers in their own domain. With
``test_mode`` high the synchronizers are bypassed.

A reset of one domain alone:

* ``rst_n`` alone drops every open frame and every beat not yet transferred.
  ``out_tvalid`` is low during reset. The ring keeps its configuration, and
  the engines load it again before ``pix_tready`` rises.
* ``ring_rst_n`` alone returns the held configuration to its reset values on
  the third rising edge of ``ring_clk`` after the release, where the toggle
  flips, so the engines load the reset values, whole, 2 to 5 ``clk`` cycles
  later and use them from the next frame start (Crossing to the engine
  clock). Until then they keep the configuration held before the reset.
  Frames in progress are not disturbed.
* ``trst_n`` alone resets the TAP. A running BIST completes, and its result
  stays readable.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, loaded with
IDCODE in Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32 bits, 32'h15D3_E001
   * - ``MBIST_START``
     - 4'b0100
     - 1 bit; Update-DR with a 1 starts BIST on every engine
   * - ``MBIST_STATUS``
     - 4'b0101
     - ``2E`` bits (8 as built), read-only: bit ``2n`` is engine n's done,
       bit ``2n+1`` its pass
   * - ``BYPASS``
     - 4'b1111 and every other code
     - 1 bit

MBIST_STATUS captures in Capture-DR. A start while BIST runs is ignored. BIST
starts, and ``pix_tready`` falls, within 8 ``clk`` cycles of the rising edge
of ``tck`` that leaves Update-DR. BIST takes the engines out of functional
operation. ``pix_tready`` stays low from the start until the run completes.
A beat offered at the start stays until it transfers, and a type 2 beat that
has gone out is followed by its type 3 beat. No other beat is offered until
the run completes. Every frame whose end-of-frame beat has not been offered
at the start is lost, and the next frame takes its number. Each engine then
starts from its state after ``rst_n``, with its configuration kept. BIST runs March C- on all 20 macros, the five of each
engine through their BIST ports, at the ``clk`` rate. Done and pass stay until
the next start or ``rst_n``.

Engine partition
----------------

Each engine is a hardened partition, ``mser_engine``, which the top places
four times (see the specification, Levels). Its ports are the block's stream
ports of one engine, the configuration and BIST signals of the top, and the
engine's share of the scan ports. The pins are placed as the specification
gives them (Engine pins).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Connects in the top to
   * - ``clk``
     - in
     - 1
     - a branch of repeaters from the ``clk`` trunk at the channels' crossing
   * - ``rst_n``
     - in
     - 1
     - the ``rst_n`` synchronizer at the channels' crossing, over a repeater
       chain
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - in
     - 8, 1, 1, 1
     - engine *n*'s bits of the block's pixel ports
   * - ``pix_tready``
     - out
     - 1
     - bit *n* of the block's ``pix_tready``
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``
     - out
     - 64, 1, 1
     - engine *n*'s bits of the block's output ports
   * - ``out_tready``
     - in
     - 1
     - bit *n* of the block's ``out_tready``
   * - ``config_held``
     - in
     - 117
     - engine *n*'s held configuration, on the ``clk`` side of the
       configuration crossing
   * - ``config_loaded``
     - in
     - 1
     - the configuration crossing, shared by the four engines
   * - ``bist_start``
     - in
     - 1
     - the TAP's start register on ``clk``, shared, over a repeater chain
   * - ``bist_done``, ``bist_pass``
     - out
     - 1, 1
     - bits ``2n`` and ``2n+1`` of the TAP's BIST status
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - the block's ports
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - the block's ``scan_in[3n+k]`` and ``scan_out[3n+k]`` for bit ``k``

The partition has one clock, ``clk``. Its budgets are external delays at the
engine's pins, counted from the engine's mean clock arrival at its
registers, and the engine holds its registers on port paths within 300 ps of
that mean. Minimum delays are zero. The top drives every engine input from a
buffer in its channel (``sg13g2_buf_2`` assumed, ``sg13g2_buf_8`` on ``clk``)
and loads every output with 20 fF.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - ``func``, ``bist``
     - ``shift``
     - Derivation
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser`` in,
       ``pix_tready`` out
     - 5.11 ns
     - 20 ns
     - 4.06 ns at the block's port, 0.95 ns of top route and 0.1 ns between
       the levels' clock means
   * - ``out_tready`` in, ``out_tdata``, ``out_tvalid``, ``out_tlast`` out
     - 3.85 ns
     - 20 ns
     - 2.8 + 0.95 + 0.1 ns
   * - ``config_held``, ``config_loaded``, ``bist_start`` in, ``bist_done``,
       ``bist_pass`` out
     - 3.1 ns
     - 20 ns
     - half the period, from or to the top's ``clk`` registers
   * - ``rst_n`` in
     - 1.5 ns
     - 20 ns
     - from the top's reset synchronizer, released on ``clk``, so recovery
       and removal are timed at every register of the engine
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - 3.55 ns
     - 20 ns
     - 40% of the period at the block's port, + 0.95 + 0.1 ns
   * - ``clk``
     - 6.25 ns period
     - 50 ns period
     -

The ``shift`` budgets are 40% of the 50 ns period. ``test_mode`` is held low
by case analysis in ``func`` and ``bist`` and high in ``shift``, where
``scan_en`` is left free, so shift and capture are both timed.
