siderite-mser specification
===========================

siderite-mser is the region-extraction stage of a machine-vision camera SoC.
It holds one engine per camera. Each engine reads 8-bit gray pixels in raster
order, builds the max-tree of the frame in one pass, and writes an MSER record
for every stable region together with every run of the frame, each run tagged
with its area-opened gray value. The block, ``siderite_mser``, is one hardened
macro in IHP SG13G2 at 160 MHz. It is built in two levels, with the engine
hardened once as ``mser_engine`` and placed four times by the top (see
Levels). Ports, registers and beat formats are given in the interface
specification.

The engine count is the top-level parameter ``ENGINES``, taken from
``ENGINE_COUNT`` in ``mser_pkg``. Its range is 2 to 4, and the block is built
with 4 engines, so it serves four cameras and holds 20 SRAM macros, five in
each engine. On the four natural-scene frames of the testbench's scene run,
one to each engine at once, the slowest engine takes 983 pixels a kilocycle.
Other natural-scene frames are slower, and no lower limit is known. Of 5,989
further frames of 1,024 x 48 drawn at random, 968 are under 980 and the
slowest takes 804, and a search of the frames' parameters found frames down
to 582 (see Run queue).

Function
--------

Definitions
~~~~~~~~~~~

A frame is an image ``I`` of ``W`` columns and ``H`` rows with 8-connectivity.
The max-tree is built on upper level sets. A *node* is a connected component
``C`` of ``{p : I(p) >= t}`` that holds at least one pixel of gray exactly
``t``; ``t`` is its *level*. The *parent* of a node is the smallest component
that strictly contains it. The *root* has no parent, and its level is the
frame's minimum gray. A *run* is a maximal sequence of equal gray in one row.
All pixels of a run belong to one node, the run's node, whose level is the
run's gray.

Each node carries these attributes, final when the node closes:

.. list-table::
   :header-rows: 1

   * - Attribute
     - Definition
   * - area
     - number of pixels in ``C`` (at most 2^20, so 21 bits)
   * - area at creation
     - area of the union of its children, that is, ``area`` less the pixels of
       gray exactly ``t``
   * - bounding box
     - ``x_min``, ``x_max``, ``y_min``, ``y_max`` of ``C``

Closure
~~~~~~~

A node *closes* at the end of the first row that holds no pixel of its
component, or at the end of the frame. A component that has no pixel in row
``y`` cannot gain one later, so its attributes are final when it closes. Its
children have closed before it, and are folded into it (area, area at
creation, bounding box) before it is judged.

MSER test
~~~~~~~~~

A closed node ``N`` with parent level ``p`` (``p = -1`` for the root) is a
region when all of these hold, with the limits of the frame's configuration:

#. ``area_min <= area(N) <= area_max``
#. ``level_min <= level(N) <= level_max``
#. ``level(N) - p >= stability_step``
#. ``(area(N) - area_at_creation(N)) * 256 <= growth_max * area(N)``

Each region is written once, as a region beat pair (level, area, bounding box).

Area opening
~~~~~~~~~~~~

Area opening with limit ``area_open`` gives each pixel the level of the
highest-level node on the path from the pixel's own node to the root whose area
is at least ``area_open``. The root always qualifies, so a frame smaller than
``area_open`` opens to its minimum gray. All pixels of a run get the same
value, so the engine writes each run of the frame exactly once, as a run beat
with that value.

Streaming rules
~~~~~~~~~~~~~~~

The engine works on runs in raster order and on row ends. These rules fix when
a run is written and how much of each table is in use, so that capacity and
overflow are exact. The reference model follows them.

*Stored area.* Between row ends, the engine holds for each open node ``N`` its
stored area: the pixels taken so far whose nearest open ancestor-or-self is
``N``. Pixels of open descendants are not in it. A closed child's stored area
is added to its parent when it folds, and when two nodes of one level are
found to be one, their stored areas add.

*Open sum.* At a row end, once the closed nodes have folded, the open sum of
an open node is its stored area plus the open sums of its open children. It
is the area of the node's component in the rows taken so far.

*Decided.* A node is decided once its stored area reaches ``area_open``, or at
a row end once its open sum does. Every ancestor of a decided node is decided
as well, at once, including a node that becomes an ancestor later through a
merge. A decided node stays decided. The stored area alone is not enough,
because it leaves out the pixels of open descendants. In a 1,024-wide frame
of gray ``x/5`` with ``area_open`` 64, every node below level 193 holds 64
pixels at the end of row 0, but no stored area reaches 64 before row 12, and
the run store would overflow in row 1.

*Release.* After a run has been taken into its node, together with all its
merges and the decided marks that follow, the run is written at once with its
own gray as value when its node is decided. Otherwise it waits in the run
store, preceded by a row header entry if it is the first waiting run of its
row.

*Row end.* After the last run of row ``y``, the closure scan closes every open
node that has no pixel in row ``y``, children before parents, judges each one
and folds it into its parent. Every open node is then judged on its open sum.
The run store is then compacted in order: each
waiting run follows its node to the node's representative (when merged) or
parent (when closed), repeatedly, and stops at the first decided node, open or
closed, or at the first open node. Note that a node can be decided at its own
closure, when its last child folds into it. A run that stops at a decided node
is written with that node's level as value. The others stay with the open node
they reached, and a row header stays only while at least one run of its row
stays.

*Frame end.* After the row end of the last row, every open node closes,
children before parents, and each waiting run is written with the level of the
first decided node on its path, or of the root.

*Capacity.* The run store holds 256 entries, row headers included. The node
table holds 255 labels (label 0 is null). A label is taken when a run finds no
node of its own gray in the chains of its neighbours. A closed node's label is
free after the row end that closes it. A label merged into another node stays
taken until the end of the row after the merge, because the line buffer can
still hold it. The frame is lost when a label or an entry is needed and none
is free. The reference model reports the peak of open nodes and of store
entries for every frame.

Note that a smooth ramp over more than 255 gray levels nests more than 255
open nodes, and cannot be held exactly.

Pipeline
--------

Each engine (``mser_engine``) is a pipeline of the units below. Pixels enter
at the pixel input and leave as beats from the output stream, and the merge
unit, the closure scan and the region filter share the node table.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Module
     - Function
   * - Pixel input
     - ``pixel_input``
     - registered ``pix_tready``, two-entry skid buffer, row and column
       counters, framing check against ``W`` and ``H``
   * - Run detector
     - ``run_detector``
     - cuts each row into runs and pushes one entry a run into the run queue
   * - Line buffer
     - ``line_buffer``
     - label and gray of the row above for 1,024 columns, four columns a word
   * - Merge unit
     - ``merge_unit``
     - takes each run's upper neighbours from the line buffer, attaches the
       run to its node, joins branches, creates nodes, updates area and
       bounding box, and writes the run's label back
   * - Node table
     - ``node_table``
     - tree structure in flip-flops, node attributes in three two-port banks
       with forwarding in front of them
   * - Closure scan
     - ``closure_scan``
     - at each row end, finds the nodes that the row did not reach, folds
       them into their parents children first, and frees their labels
   * - Stability and area opening
     - ``region_filter``
     - MSER test of each closed node, run store with compaction, release of
       runs with their area-opened value
   * - Output
     - ``output_stream``
     - 64-bit AXI4-Stream formatter with a registered skid buffer
   * - Memory BIST
     - ``engine_bist``
     - March C- controller for the engine's five macros through their BIST
       ports

The labeling follows the run-based scheme with bounded-depth equivalence trees
of "A Hardware Acceleration Based Algorithm for Real-time Binary Image
Connected-component Labeling" (section 2.2) and keeps the same-address
forwarding in front of the table RAM of its section 3. Finished regions are
found at the row end and their runs leave a compacting store, as in "A Fast
Connected-Component Labeling Algorithm Suitable for Hardware Implementation"
(sections 1 and 2.1). Both references label binary images. Here every gray
level is a threshold at once, so a label stands for a node of the max-tree.

Run queue
~~~~~~~~~

The run detector pushes an entry into the run queue as soon as a run ends,
when a pixel of another gray or the row end arrives. An entry holds the row,
``x_start``, ``x_end`` and gray of the run, with flags for the last run of a
row, the first and last run of a frame and a framing error. The queue holds 32
entries (``RUN_QUEUE_DEPTH``). The detector takes no pixel while fewer than
two entries are free, because one pixel can close a run and end a row at once.
The input stalls whenever the merge unit falls 31 runs behind, which a row
end that has not finished before the next one, a long merge, or a row of
short runs that each join the row above can cause. The first row end of a
frame takes up to about 300 cycles, because every node of the first row is
still open then.

The cost of a run grows with the nodes it meets above and with the runs that
wait in the run store. In vertical stripes, where every run joins the run
above and nothing closes before the frame end, a run costs about 8.5 cycles
at ``area_open`` 0, so runs shorter than about 9 pixels stall the input.
A frame's mean run length therefore sets no lower limit on its rate, which
follows the rows and columns where its runs crowd. The slowest
natural-scene frames found have a gray step of 4, most of their area
clipped flat at black or white with only sparse noise in it, and most of
their runs in a quarter of the columns, where narrow blobs cross many gray
levels and each run climbs through more open nodes. A larger ``area_open``
slows a frame further, because more runs wait in the store. On the slowest
frame found the engine falls behind a source of one pixel a cycle by 0.72
cycles a pixel.

The rate is measured on natural-scene frames: smooth blobs of random size
and height over a horizontal gradient with a slow vertical ripple, sparse
noise, and the whole quantized to a gray step. ``scene()`` in
``model/gen_cases.py`` makes the recipe frames, and
``tests/unit/engine/rate_survey.py`` makes frames of Gaussian blobs and
measures each frame alone on an idle engine, from the first pixel's
handshake to the last. Figures are pixels a kilocycle cut to a whole
number, by ``area_open`` where they differ.

.. list-table:: Input rate with the source always valid and the sink always ready
   :header-rows: 1

   * - Frames
     - Size
     - Pixels a run
     - ``area_open``
     - Pixels a kilocycle
   * - testbench scene run, seeds 500 to 503, one to each engine at once
     - 1,024 x 32, 12 blobs, gray step 8, 2% noise
     - 10.3 to 11.6
     - 64
     - 983 to 1,000
   * - rate survey, recipe, 2,000 frames (seeds 3000 to 4999)
     - 1,024 x 48, 6 to 24 blobs, gray step 4 to 12, 1 to 4% noise
     - 10 to 12
     - 0, 16, 64, 256
     - lowest 962, 881, 929 and 822; 311 under 980, 231 of them at 256
   * - rate survey, Gaussian blobs, 3,989 frames (seeds 0 to 3999)
     - 1,024 x 48, 6 to 24 blobs, gray step 4 to 12, 1 to 4% of the pixels
       moved
     - 10.1 to 11.9
     - 0, 16, 64, 256
     - lowest 927, 871, 858 and 804; 657 under 980, 423 of them at 256
   * - slowest frames found by a search of the blobs' parameters
       (``tests/cases/rate_slowest.json``)
     - 1,024 x 48, gray step 4
     - 10.1 to 10.3
     - 0, 16, 64, 256
     - 707, 739, 582 and 601; the search was still finding slower frames
   * - vertical stripes, runs of 4 to 8 pixels
     - 1,024 x 48
     - 4 to 8
     - 0
     - 473 to 883

``runs/throughput.rst`` gives the survey's results and the commands that
measure them.

A run reaches its node-table write within 7 cycles of its last pixel's
handshake at the input port when no merge is pending, its upper neighbours
resolve without an alias lookup and the next pixel follows at once. An
assertion in the RTL checks this bound.

Lookup behind the queue
~~~~~~~~~~~~~~~~~~~~~~~

The merge unit reads a run's upper neighbours from the line buffer when the
run leaves the queue, not when its pixels arrive, so every label of the row
above has been written back before it is read. A run in columns ``x_start`` to
``x_end`` of row ``y`` has as neighbours columns ``x_start - 1`` to
``x_end + 1`` of row ``y - 1``, clipped to 0 and ``W - 1``.

* Column ``x_start - 1`` comes from a carry register. It holds the upper entry
  of the previous run's last column, taken before the previous run overwrote
  that column, and is null at the start of a row.
* Columns ``x_start`` to ``x_end + 1`` are read from the line buffer, one word
  of four columns a read slot.
* Consecutive columns with the same label count once, so each run gets a short
  list of distinct upper neighbours with their gray values.
* The previous run of the same row, which ends in column ``x_start - 1``, is a
  neighbour as well, with its gray and its node already known.
* After the run is attached, its label and gray are written over columns
  ``x_start`` to ``x_end`` with a masked write.

The single-port macro alternates read and write slots. A read of a word that
still has a write pending waits for that write, so row ``y + 1`` never sees a
label of row ``y - 1`` or of power-up. Row 0 makes no reads, and all its upper
neighbours are null.

Merge unit
~~~~~~~~~~

The parent and level of the 255 labels are held in flip-flops, with a valid,
an alias, a decided and an alive bit for each label. One hop up a chain of
ancestors therefore takes one cycle and no memory read.

A run of gray ``g`` and a neighbour of gray ``h`` belong to one component at
every threshold up to ``min(g, h)``. For each neighbour in turn the merge unit
walks the ancestor chain of the neighbour's node and acts on the run as
follows:

* When ``h >= g`` and the chain holds a node of level ``g``, the run belongs to
  that node.
* When ``h >= g`` and the chain steps from a level above ``g`` to one below it,
  or ends above ``g``, a new node of level ``g`` takes a free label and is
  inserted at that step.
* When ``h < g``, the chain of the run's node, found through another
  neighbour or new, is joined with the neighbour's chain.

With several neighbours the candidates for the run's node are joined in turn,
so the run ends with one node.

Two chains are joined level by level from their upper ends, as two lists
sorted by level are merged. Where the levels differ, the nodes are linked in
level order, so that each node's parent becomes the next lower node of the two
chains. Where two nodes have equal levels they merge. One label becomes an
alias of the other, the alias's stored area and area at creation are added to
the survivor's and its box is merged into the survivor's, and every parent
pointer that named the alias is renamed in the same cycle. An alias therefore
points straight at its survivor, well within the three lookups of the
bounded-depth trees. The join ends where the chains meet or at the root. Which of two merging labels survives is
free, because labels do not appear at the ports.

A run adds its length to its node's stored area and widens the node's box. A
new node starts with the run's length as stored area, an area at creation of
zero and ``y_min`` of the run's row. When a stored area reaches ``area_open``
the node is marked decided, and the mark is carried up the chain one hop a
cycle until it meets a decided node or passes the root. The run's release
waits for these marks. A decided run is written as a run beat with its own
gray. Any other run is appended to the run store, after a row header when it
is the first waiting run of its row. A run whose node already reads as decided
is written without waiting for the updates still in flight, since a decided
node stays decided, and the next run of the row is taken in the same cycle.

Forwarding in front of the node table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Area, area at creation and bounding box are changed by read-modify-write, one
update a cycle. The read address reaches port A on edge ``t``, the data is
registered at the macro on edge ``t + 1``, the update is computed in the
following cycle and written through port B on edge ``t + 2``. A read on edge
``t`` therefore misses two writes, the one on edge ``t`` itself and the one on
edge ``t + 1``. The address and data of both are kept in history registers and
compared with the read address, and the newest match replaces the registered
read data. Closure folds, counts, open sums and alias merges are written
through the same port and are forwarded alike. Updates N, M, N on consecutive cycles need the
comparison with the write on the read's own edge, and N, N the one with the
next write.

Row-end closure and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last run of row ``y`` has been attached, the merge unit stalls and
the closure scan runs. The runs of row ``y + 1`` meanwhile collect in the run
queue.

#. Every node that a run of row ``y`` belongs to is marked alive, and the
   mark is carried up its chain one hop a cycle. Two walks run at once, on
   table ports A and B, and a walk ends at a node that is already alive.
   A node that is not an alias, is undecided and has an undecided parent is
   marked inner on the way.
#. The valid nodes that are neither aliases nor alive are closing. Each
   closing node counts its closing children (its pending-child count).
#. A closing node with no pending children folds into its parent. A fold
   takes two cycles, and the next node is picked while the one before
   issues. The
   parent's stored area and area at creation grow by the child's area, the
   parent's box takes in the child's, and the child's ``y_max`` is ``y - 1``.
   The parent's pending count then falls by one, so nodes fold children first.
#. Each folded node is judged with its own level and its parent's level, and
   the region filter writes a region beat pair when it passes. A fold that
   makes the parent's stored area reach ``area_open`` marks the parent and its
   ancestors decided, as in the merge unit.
#. The inner nodes are taken from the highest label down. Each one reads its
   stored area and the sum that its descendants have left with it, and adds
   both to the sum of each ancestor, up to the first inner node not yet
   taken, which carries the total on. A walk also ends at a decided node. A
   sum that reaches ``area_open`` together with its node's stored area marks
   the node and its ancestors decided. The test is taken a cycle after the
   sum is written, so it adds no adder to the update. An undecided node
   without an inner child has no open child, so its open sum is its stored
   area, which was tested when it was written.
#. The region filter compacts the run store as the streaming rules state. It
   reads the entries in order and writes the ones that stay back from the
   front of the store, so that a row header still comes before the runs of
   its row. The store of the reference (section 2.1) moves the last entry
   into a freed slot instead, which would break that order. A header is
   written back as it is read and counted only once a run of its row stays,
   which then goes in behind it, so a header costs no cycle of its own. No
   run is appended while the row end runs, so the first four entries are read
   ahead from the start of the row end.
#. The labels of the closed nodes, and of the aliases made before row ``y``,
   are freed once the compaction has moved their waiting runs.

The merge unit then takes the runs of row ``y + 1``. After the last row the
same steps run with no node alive, the root is judged with parent level -1,
the waiting runs are released, and the end-of-frame beat follows.

Memories and entry formats
--------------------------

Each engine has five macros, each behind a wrapper (``sram_2p_256x32``,
``sram_1p_256x64``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``u_node_bank0``, ``u_node_bank1``, ``u_node_bank2``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - reads (attribute read, BIST)
     - writes (attribute update)
   * - ``u_run_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - reads (compaction, BIST)
     - writes (append, compaction write-back)
   * - ``u_line_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - reads and writes in alternate slots, BIST
     -

BIST runs through port A's BIST pins, and port B's BIST interface is held idle.
``A_DLY`` and ``B_DLY`` are tied to 1. The functional and BIST clock pins of a
port share one net, because the Liberty times ``DOUT`` only from the
functional clock. Read data is registered directly at the macro with no logic
in front of the register, and ``MEN``, ``WEN`` and ``REN`` are driven straight
from registers (see Timing budgets).

Node-table entry
~~~~~~~~~~~~~~~~

A node entry holds the attributes that are changed by read-modify-write. It
is spread over the three banks at the address of its label. Address 0 (label
0, null) is never written in functional mode, and spare bits are written as
zero.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Field
   * - 0
     - 31:11
     - ``area`` (stored area)
   * - 0
     - 10:1
     - ``x_min``
   * - 0
     - 0
     - spare
   * - 1
     - 31:11
     - ``area_at_creation``
   * - 1
     - 10:1
     - ``x_max``
   * - 1
     - 0
     - spare
   * - 2
     - 31:24
     - ``pending``, the closing children not yet folded (closure scan), or
       bits 20:13 of the open sum
   * - 2
     - 23:14
     - ``y_min``
   * - 2
     - 13
     - spare
   * - 2
     - 12:0
     - bits 12:0 of the open sum

A node is either closing or open within one row end, so ``pending`` and the
open sum share bits. The bits can hold an earlier row
end's value, so the first count and the first sum of a node in a row end
take them as zero.

The parent and level of every label are held in flip-flops only, with the
valid, alias, decided and alive bits. No bank keeps a copy. A chain walk takes
one hop a cycle with no memory read, which the shaded-bar case needs to keep
the pixel rate, and an equal-level merge renames every parent pointer that
names the alias in the same cycle, which a RAM port cannot do. The merge
unit, the closure scan and the compaction read parent and level through the
table's read ports, which index these registers. The 4,096 bits with their
indexed reads and renames are the largest share of the engine's cells (see
the run record First synthesis of the full RTL, Count by unit).

Line-buffer word
~~~~~~~~~~~~~~~~

Column ``x`` is held in word ``x[9:2]``, lane ``k = x[1:0]``. Writes are masked
by lane, so a run changes only its own columns.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``16k+15 : 16k+8``
     - label of column ``4 * word + k``
   * - ``16k+7 : 16k``
     - gray of column ``4 * word + k``

Run-store entry
~~~~~~~~~~~~~~~

The run store is a list of 32-bit entries in raster order. Each row that has
waiting runs contributes one header followed by its runs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header
     - Run
   * - 31
     - 1
     - 0
   * - 30
     - zero
     - zero
   * - 29:20
     - zero
     - ``x_start``
   * - 19:10
     - zero
     - ``x_end``
   * - 9:0
     - ``row``
     - (9:8) zero, (7:0) ``label`` of the node the run waits on

A frame needs ``r + n`` entries for ``n`` waiting runs spread over ``r`` rows.
The worst case for a given count is one waiting run a row, which fills the 256
entries with 128 runs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Domain
   * - ``clk``
     - 6.25 ns (50 ns in scan shift)
     - west edge, at the horizontal channel
     - engines, BIST controllers, ``clk`` side of the crossings
   * - ``ring_clk``
     - 50 ns, asynchronous
     - south edge, at the vertical channel
     - configuration ring and held configuration
   * - ``tck``
     - 50 ns, asynchronous
     - south edge, at the vertical channel
     - test access port

There are three crossings, each qualified by a two-stage synchronizer
(``sync_2ff``). Every crossing is bounded with ``set_max_delay`` of one
``clk`` period and has its hold check removed. No clock groups are declared.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - Configuration
     - ``ring_clk``, ``clk``
     - held data qualified by a synchronized toggle
   * - BIST start
     - ``tck``, ``clk``
     - level from the TAP, synchronized
   * - BIST done and pass
     - ``clk``, ``tck``
     - levels, synchronized

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a ``reset_sync`` in their own domain, which ``test_mode`` bypasses. Both
synchronizers are in the top, and the synchronized ``rst_n`` is the ``rst_n``
of all four engines. ``trst_n`` resets the TAP directly. What each reset
clears, and the idle cycles after its release, are given in the interface
specification (Resets). A reset of one domain alone has these effects inside
the block:

* ``rst_n`` clears the engines: pixel input, run queue, node-table flags, run
  store count, output stream and BIST controller. The macros keep their
  contents, which no unit reads before writing them again. The ring and the
  TAP are not touched. The ``clk`` side of the crossing loads the held
  configuration once and holds ``pix_tready`` low until the load has
  settled, so an engine uses the ring's current configuration from the next
  frame, whatever happened before. A running BIST stops and its done and pass
  bits clear.
* ``ring_rst_n`` returns the ring stages to their reset values at once. The
  held configuration takes them, and the toggle flips, on the third rising
  edge of ``ring_clk`` after ``ring_rst_n`` rises, the first on which the
  ring acts. The engines load the reset values and use them from their next
  frame start, so a frame in progress ends with the configuration it started
  with.
* ``trst_n`` returns the TAP to Test-Logic-Reset with IDCODE selected. A
  running BIST completes, and its result stays readable through
  MBIST_STATUS.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 6.25 ns, ``ring_clk`` 50 ns, ``tck`` 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
   * - ``shift``
     - all three at 50 ns, ``ring_clk`` rising 10 ns after ``clk``
     - ``test_mode`` 1, ``scan_en`` free, so shift and capture are both timed
   * - ``bist``
     - ``clk`` 6.25 ns, ``ring_clk`` 50 ns, ``tck`` 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1

Levels
------

The block is built in two levels. A block of one engine synthesizes to about
94,500 cells against the 21,000 of the plan, because the node table keeps the
parent and level of every label in flip-flops (see Memories and entry
formats). Four engines come to nearly 380,000 cells, well over the 150,000
that one sign-off run takes at 130 nm, so the engine is laid out and signed
off on its own, and the top places the finished engine four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Outline
   * - Engine
     - ``mser_engine``
     - the nine units of the pipeline, the five macros, the clock gates, and
       three scan chains on the engine's own ports
     - 2,339.04 x 1,402.38 um (3.280 mm2)
   * - Top
     - ``siderite_mser``
     - four engines, the configuration ring and its crossing, the TAP, the
       reset synchronizers, the clock trunk and the repeaters of the long
       routes
     - 4,932.32 x 3,082.70 um (15.21 mm2)

The engine is timed on its own against the budgets of its ports, which are
given with the ports in the interface specification (Engine partition). The
top reads the engine's abstract and its timing views at the slow, typical and
fast corners, so the top's timing stops at the engine's pins. The flat timing
of both final layouts together checks that the two levels' budgets meet.

.. list-table:: Engine placement
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner
   * - ``g_engine[0].u_engine``
     - north-west
     - R0
     - (40.00, 1,599.47) um
   * - ``g_engine[1].u_engine``
     - north-east
     - R0
     - (2,524.72, 1,599.47) um
   * - ``g_engine[2].u_engine``
     - south-west
     - MX
     - (40.00, 40.00) um
   * - ``g_engine[3].u_engine``
     - south-east
     - MX
     - (2,524.72, 40.00) um

The south row is mirrored, so the pin cluster of every engine faces the
horizontal channel, and the stream pins of every engine stand at the end of
its edge next to that channel. Coordinates in this specification are from the
south-west corner of the level's die.

Test
----

Every register outside the TAP becomes a muxed-D scan flop (``sg13g2_sdfrbp``
and ``sg13g2_sdfrbpq``). In each level, flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement. The
block has 16 chains, each on one clock. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Stitched in
   * - 0 to 11
     - ``clk``
     - chains ``3n`` to ``3n + 2`` run through engine ``n``, at most 4,133
       registers each (12,398 in an engine)
     - the engine's layout
   * - 12 to 14
     - ``clk``
     - the top's own ``clk`` registers
     - the top's layout
   * - 15
     - ``ring_clk``
     - the top's ``ring_clk`` registers
     - the top's layout

The RTL connects the block's ``scan_in[3n + k]`` to ``scan_in[k]`` of engine
``n``, and ``scan_out[k]`` of engine ``n`` to the block's
``scan_out[3n + k]``. The RTL of each level ties its own chains' ``scan_out``
low, and its layout stitches them. Within a clock, the registers are dealt in
turn to the chains in the order of a Hilbert curve over the level's core, so
the chains are balanced by length and each one spans the whole engine or top.
Each chain is then turned along its curve to end at the register nearest its
scan output. No chain ends on the first stage of a synchronizer. In scan test
``test_mode`` is high, which bypasses the reset synchronizers and opens the
clock gates, and ``clk`` shifts at 20 MHz.

The TAP's own flops (instance ``u_tap``) are left out of the chains. The TAP
starts and reads memory BIST and must keep its state through scan shift, and
``trst_n`` resets it on its own. Its logic is covered by the TAP run of the
testbench (IDCODE, BYPASS and the BIST instructions) instead.

Clock gates are instances of ``clock_gate`` on ``sg13g2_slgcp_1``, whose test
enable takes ``scan_en`` or ``test_mode``. The RTL gates the clock of each BIST
controller, which runs only from a start until its result is ready.

Memory BIST runs March C- at the ``clk`` rate on all 20 macros at once, the
five of each engine through their BIST ports. It is started and read through
the IEEE 1149.1 test access port (instructions IDCODE, BYPASS, MBIST_START and
MBIST_STATUS, codes in the interface specification). Each engine's controller
makes one access a cycle on every macro of its engine, so a run takes
10 x 256 accesses and a few cycles to drain, about 2,570 ``clk`` cycles. BIST
must pass in simulation on the final netlist.

Floorplan and clocking
----------------------

The engine's outline follows from its synthesized netlist, and the top's from
the engine's outline, the channels, the margins and the supply band. The
floorplan step of each level recomputes its outline on every run, so the
outlines below hold while the RTL stays frozen. The power figures are
estimates until the sign-off power run of the block measures them.

Engine outline
~~~~~~~~~~~~~~

Utilization counts macros, cells and the scan flops' extra area over the core
area. The cell areas are those of the engine's netlist with open sums.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 4 x 96,267 um2 (702.83 x 136.97 um) + 93,180 um2 (784.48 x 118.78 um)
     - 0.478 mm2
   * - Cell area with scan
     - 1.358 mm2 synthesized, 0.180 mm2 more for the scan flops
     - 1.538 mm2
   * - Core area
     - (0.478 + 1.538) / 0.62
     - 3.252 mm2
   * - Core height
     - sqrt(3.252 / 1.67) = 1,395 um, rounded to 369 rows of 3.78 um
     - 1,394.82 um
   * - Core width
     - 3.252 mm2 / 1,394.82 um, rounded to the 0.48 um site
     - 2,331.36 um
   * - Margins
     - one row (3.78 um) south and north, eight sites (3.84 um) west and east
     -
   * - Die
     - core and margins
     - 2,339.04 x 1,402.38 um, 3.280 mm2

The starting utilization is 62%. The aspect of 1.67 is chosen for the top,
because four engines of that shape two by two, with channels of about 175 um,
the margins and the supply band, come to the block's 1.6:1 (see Top
outline). The margins are one row because the top's channels and margins hold
the cells round the engine, and the engine must stay within its area goal of
3.30 mm2.

Engine macro placement
~~~~~~~~~~~~~~~~~~~~~~

Data flows from the pixel pins at the south end of the west edge to the output
pins at the south end of the east edge. The macros carry all their signal
pins on one long edge (Metal2, at the bottom in R0).

* The line buffer is turned (R90) and stands on the west core edge, centred in
  the core height, with its pins facing east into the logic beside the pixel
  input and run detector.
* The north row holds node banks 0 and 1 in R0 with their pins facing south,
  from 40 um east of the line buffer, against the north core edge. The 720 um
  east of them are left to the region filter and the output stream.
* The south row holds node bank 2 and the run store in MX with their pins
  facing north, on the south core edge. Node bank 2 is centred under the gap
  between banks 0 and 1, so the three banks face the merge unit and the
  node-table logic from both sides at about the same distance. The run store
  stands against the east core edge, beside the region filter and the output.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Box
   * - ``u_line_ram``
     - R90, pins east
     - (3.84, 309.96) to (122.62, 1,094.44) um
   * - ``u_node_bank0``
     - R0, pins south
     - (162.72, 1,258.74) to (865.55, 1,395.71) um
   * - ``u_node_bank1``
     - R0, pins south
     - (905.76, 1,258.74) to (1,608.59, 1,395.71) um
   * - ``u_node_bank2``
     - MX, pins north
     - (534.24, 7.56) to (1,237.07, 144.53) um
   * - ``u_run_ram``
     - MX, pins north
     - (1,627.20, 7.56) to (2,330.03, 144.53) um

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Logic channel between the rows
     - 1,258.74 - 144.53
     - 1,114.21 um
   * - Keep-out on every macro edge
     - two rows, for pin access
     - 7.56 um
   * - Hold-cell strip beyond each pin edge
     - six rows at 30% density
     - 22.68 um
   * - Route gap between node banks 0 and 1
     - at 20% density
     - 40 um

The hold-cell strips take the delay cells of the macro inputs (see Timing
budgets). Every ``ADDR``, ``DIN`` and ``BM`` pin that a register drives, on
the functional and BIST ports, needs one ``sg13g2_dlygate4sd3_1`` (16.3 um2).
That is at most 120 pins a node bank or run store and 208 for the line buffer,
688 in an engine. The strip of a node bank holds 702.83 x 22.68 x 0.3 =
4,780 um2 against 1,960 um2 of delay cells, and the line buffer's, along its
east edge, holds 5,340 um2 against 3,400 um2.

Engine pins
~~~~~~~~~~~

The engine's signal pins are on Metal3 on the west and east edges and on
Metal2 on the south edge, at least 1.92 um (four Metal2 tracks) apart, so
that the top's router can reach them through the abstract's edge. Each group
keeps 17.56 um (keep-out and 10 um) from the macros beside it. The north edge
has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, from the core's south edge to 17.56 um below the line buffer
       (y = 3.78 to 292.40 um)
     - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``,
       ``pix_tready``
     - 12
   * - East, a 300 um span from 17.56 um above the run store
       (y = 162.09 to 462.09 um)
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - 67
   * - South, between node bank 2 and the run store
       (x = 1,254.63 to 1,609.64 um)
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``config_held``, ``config_loaded``, ``bist_start``,
       ``bist_done``, ``bist_pass``
     - 131

The 131 pins of the cluster need 252 um at the least spacing, against the
355 um between the two macros. Signals inside the engine are routed on
Metal2 to Metal5. TopMetal1 is left to the top's supply straps.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Vertical channel
     - at least 150 um, widened until the west and east engines stand a whole
       number of TopMetal1 pitches apart (88 x 28.56 - 2,339.04)
     - 174.24 um
   * - Die width
     - 2 x 2,339.04 + 174.24 + 2 x 40 (margins)
     - 4,932.32 um
   * - Die height
     - 4,932.32 / 1.6, on the manufacturing grid
     - 3,082.70 um
   * - Horizontal channel
     - 3,082.70 - 2 x 1,402.38 - 40 (south margin) - 60 (supply band)
     - 177.94 um
   * - Die area
     - 4,932.32 x 3,082.70 um
     - 15.21 mm2, 1.600:1

The engines stand 40 um from the west, south and east die edges and 60 um
from the north edge, below the supply band. The core of the top starts
3.84 um inside the die and ends at the supply band. Rows are cut one row
(3.78 um) clear of every engine, so the top's cells stand only in the
channels and the margins. The margins are 40 um so that the port buffers of
the near engines fit beside their pins.

The TAP and the two reset synchronizers are placed in a region at the
channels' crossing, from where the reset and the BIST start reach the pin
clusters of the four engines at about the same distance.

Top pins
~~~~~~~~

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge, 20 um or more from a corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, opposite the pixel pins of engines 0 and 2
     - pixel stream of engines 0 and 2
     - 24
   * - West, at the mouth of the horizontal channel
     - pixel stream of engines 1 and 3, ``clk``, ``rst_n``
     - 26
   * - East, opposite the output pins of engines 1 and 3
     - output stream of engines 1 and 3
     - 134
   * - East, at the mouth of the horizontal channel
     - output stream of engines 0 and 2
     - 134
   * - South, at the vertical channel
     - ``ring_*`` (20), ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 59
   * - North
     - five VDD and five VSS taps on TopMetal1 (see Supply grid)
     - 10

Top routing
~~~~~~~~~~~

The top routes signals on Metal2 to Metal5 in the channels and margins, and
never over an engine. TopMetal1 carries only the supply straps, and TopMetal2
is not used.

Routes between a port and a far engine, and from the reset synchronizer and
the BIST start at the crossing to the four engines, are repeater chains of
``sg13g2_buf_16`` about 1 mm apart along an L through the channels, the first
one 30 um from the driver. The chains are placed before the timing-driven
placement, held from repair, and routed on Metal4 and Metal5, which have 0.6
and 0.7 ohm/um against 2.5 and 1.5 ohm/um on Metal2 and Metal3. Every signal
port has a buffer beside it, the first repeater of its chain or else a
``sg13g2_buf_4``. The clock ports lead straight into their trees.

Supply grid
~~~~~~~~~~~

Supply enters only at the ten taps on the north edge, where the chip's mesh
drops onto TopMetal1. The top carries it on TopMetal1 straps over the whole
die, and each engine takes it from those straps on its own horizontal Metal5
straps, which are the engine's supply pins.

.. list-table:: Load (estimate until the sign-off power run measures it)
   :header-rows: 1

   * - Part
     - Derivation
     - Value
   * - Engine
     - the one-engine layout's power on the workload at the typical corner
     - about 122 mW
   * - Block, peak
     - 4 x 122 mW
     - about 490 mW
   * - Current a rail
     - 490 mW at 1.2 V
     - 408 mA
   * - Current a tap
     - 408 mA over five taps of a rail
     - 82 mA, 102 mA at 1.25 x peak

The whole sign-off runs have since measured 132.4 mW an engine and 537 mW
for the block on the workload (``runs/signoff.rst``).

The static drop limit is 2% a rail at 1.25 times peak, which is 1.6% (19.2 mV)
at the workload's own power, the figure that the sign-off analysis measures.
It is shared between the levels, and each level's sign-off analyses its own
share.

.. list-table:: Drop at the workload's power
   :header-rows: 1

   * - Level
     - Path
     - Share
   * - Top
     - taps, collectors, pads, bridges and the link, TopMetal1 straps, and
       the TopVia1 arrays onto the engines' Metal5 pins
     - 0.9% (10.8 mV)
   * - Engine
     - its Metal5 pins down to its cells
     - 0.7% (8.4 mV)
   * - Block
     -
     - 1.6% (19.2 mV)

The engine's grid ends on Metal5 and has nothing on TopMetal1. Its abstract
gives each Metal5 supply strap as one rectangle for each crossing of a top
strap of its rail, centred on the crossing and reaching halfway to the next:
together they cover the strap exactly. A drop analysis of the level above
draws a block's current at the middle of each rectangle of its supply pins, so
the top's analysis then draws each engine's current at the crossings, the same
points that feed the engine's own analysis, and not at the middle of each
strap, where the current would have to run along 1,167 um of 2.4 um Metal5 that
the engine's Metal4 straps in fact tap all along.

.. list-table:: Engine grid
   :header-rows: 1

   * - Level
     - Shape
     - Coverage
   * - Metal5 straps
     - horizontal, 2.4 um wide, one VDD and one VSS strap every 22.68 um
       (six rows), the engine's supply pins
     - 10.6% a rail
   * - Metal4 straps
     - vertical, 1.2 um wide, one VDD and one VSS strap every 40.32 um,
       joining the Metal5 straps to the rails
     - 3.0% a rail
   * - Metal1 rails
     - follow-pins of every row, 0.44 um
     -
   * - Macros
     - their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) meet the
       Metal5 straps above them
     -

The engine's own drop analysis is fed where the top's TopMetal1 straps cross
its Metal5 pins. Those crossings are at a pitch of 28.56 um, VDD at 7.14 um
from the engine's origin and VSS half a pitch further, and are the same in
every copy, because the engine columns stand a whole number of pitches apart
and MX keeps the x coordinates. The engine's supply step writes them, about
5,000 a rail, into the engine's sign-off configuration.

.. list-table:: Top grid
   :header-rows: 1

   * - Level
     - Shape
     - Coverage
   * - TopMetal1 straps
     - vertical, 10 um wide, one VDD and one VSS strap every 28.56 um over the
       whole die, engines included, placed to cross each engine as above
     - 35% a rail, 70% in all
   * - TopVia1 arrays
     - at every crossing of a strap with an engine's Metal5 strap of its rail
     -
   * - Channel rows
     - narrow via stacks, at most four cuts wide, from each strap to the
       Metal1 follow-pins of the rows, so most Metal2 to Metal5 tracks in the
       channels stay free
     -

Both rails' straps are vertical on one layer, so a tap cannot reach the other
straps of its rail on TopMetal1. The supply band along the north edge holds
two nested collectors instead. The taps stand at ``x = (2k + 1) W / 20`` for
``k = 0 .. 9`` (VDD for even ``k``), with ``W`` the die width, so they are
489.90 um apart and the taps of one rail 979.79 um apart. A VSS tap between
two VDD taps stands where the VDD current along the outer collector divides
and is nearly nil, so the outer collector breaks there and the VSS pad reaches
its collector through the break on TopMetal1. Beyond the last VDD tap the outer
collector must go on to the east edge: the last VSS tap comes down as a narrow
neck, and a Metal5 link under it carries the outer collector across. Depths
below are from the north die edge; no shape is 30 um wide both ways, the width
above which the kit's rules want slits in TopMetal1 and Metal5.

.. list-table:: Supply band
   :header-rows: 1

   * - Shape
     - Layer
     - Depth
     - Extent
   * - Tap pins
     - TopMetal1
     - 0 to 8 um
     - 20 um wide, at each tap
   * - VDD tap pads
     - TopMetal1
     - 0 to 26 um
     - 220 um wide, part of the outer collector
   * - Outer collector (VDD)
     - TopMetal1
     - 2 to 26 um
     - full width, broken 2 um clear of each VSS pad and neck
   * - VSS tap pads (the four between VDD taps)
     - TopMetal1
     - 0 to 26 um, teeth to 50 um
     - 220 um wide; teeth 24 um wide and 2 um apart join it to the inner
       collector
   * - VSS neck (the last tap)
     - TopMetal1
     - 0 to 50 um
     - 28 um wide, into the inner collector
   * - Link under the neck
     - Metal5
     - 2 to 26 um
     - 24 um beyond the break on each side, meeting the outer collector in
       TopVia1 arrays from 2 to 19 um
   * - Inner collector (VSS)
     - TopMetal1
     - 28 to 50 um
     - full width, with the VSS straps running into it
   * - VDD strap ends
     - TopMetal1
     - from 52 um down
     - each VDD strap ends below the inner collector
   * - VDD bridges
     - Metal5
     - 20 to 58.5 um
     - 26 um wide, centred on each VDD strap, from its end across the inner
       collector to the outer one; none where a break leaves no outer
       collector above the strap

Bridges and links meet TopMetal1 in tiled TopVia1 arrays of 22 cuts in
10 x 2.4 um: two rows on the strap's end (52 to 58.5 um) and two rows of two
under the outer collector (20 to 26 um), 132 cuts a bridge. The engines'
north edge is 60 um from the die edge.

Current density is checked at 1.25 times peak against 70% of the tech LEF's
``DCCURRENTDENSITY``. Cut values are taken per cut.

.. list-table:: Current density at 1.25 x peak (estimate)
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70% of it
     - Where it binds
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - a tap's 102 mA needs at least 10 um of TopMetal1, against the 20 um
       pin, the 220 um pad and the 28 um neck
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA
     - the 132 cuts of each VDD bridge, and the arrays on the engines'
       Metal5 pins
   * - Metal5
     - 2 mA/um
     - 1.4 mA/um
     - the 26 um bridges, and the link under the neck
   * - Via4
     - 0.4 mA a cut
     - 0.28 mA
     - between the engine's Metal5 straps and its Metal4 straps and macro pins
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
     - follow-pins

Clock tree
~~~~~~~~~~

In the engine, ``clk`` enters at the pin cluster and is buffered as one tree
over the whole engine. Every macro's clock pin must arrive no later than the
clock of its read register, and no more than 0.15 ns earlier. The early side
is bounded by the setup of ``MEN``, ``WEN`` and ``REN``, and the late side by
clock to ``DOUT``. The engine's registers on port paths are held within 300 ps
of its mean clock arrival.

In the top, the ``clk`` port drives a repeated trunk of ``sg13g2_buf_16``, one
every 350 um, to the channels' crossing. There one branch of repeaters runs
to each engine's clock pin, and the top's own ``clk`` registers hang on a
root of their own, with a delay line of ``sg13g2_buf_8`` stages ahead of
their tree. The line is as long as the engine's insertion delay from its
timing views plus the load of the engine's clock pin, which the flat timing
showed as 0.187 ns at the slow corner and 0.130 ns at the fast corner. Both
levels' register means must then agree within 0.1 ns at every corner. In the
flat timing of the release 1.0 layouts (runs engine-6 and top-7) the engines'
mean is 0.029 ns earlier than the top's at the slow corner and 0.002 ns later
at the fast corner.

``ring_clk`` and ``tck`` enter at the south edge, and their trees stay in the
top's channel, where they reach the ring, the configuration crossing, the TAP
and the synchronizers. The PDK's fanout limit of 8 binds the clock trees, the
reset trees and the ``scan_en`` tree.

.. list-table:: Insertion delay of ``clk`` to the registers' mean, release 1.0 views (runs engine-6 and top-7)
   :header-rows: 1

   * - Corner
     - Block, from its ``clk`` port
     - Engine, from its ``clk`` pin
   * - slow, 1.08 V, 125 C
     - 3.18 ns
     - 1.65 ns
   * - typical, 1.20 V, 25 C
     - 2.03 ns
     - 1.05 ns
   * - fast, 1.32 V, -40 C
     - 1.41 ns
     - 0.72 ns

Timing budgets
~~~~~~~~~~~~~~

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners. The SRAM Liberty has no fast view at -40 C, so the macros use
their fast view at -55 C. Clock uncertainty is 0.19 ns for setup and 50 ps
for hold in every mode, with 5% on-chip variation on cells and nets. Port
budgets count from the mean clock arrival at the port registers. The table
gives the block's ports. Inside the block, a stream or scan path through an
engine spends 0.95 ns on the top's route and 0.1 ns on the gap between the
levels' clock means, and the engine has the rest (see the interface
specification, Engine partition).

.. list-table:: Ports (``clk`` at 6.25 ns, ``ring_clk`` and ``tck`` at 50 ns)
   :header-rows: 1

   * - Path
     - Outside
     - Inside budget
     - Design rule
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser`` to the
       first register
     - 4.06 ns
     - 6.25 - 4.06 - 0.19 = 2.00 ns, including the scan flop's setup of 0.32
       to 0.35 ns
     - register beside the engine's pin, nothing before it
   * - register to ``pix_tready``
     - 4.06 ns
     - 2.00 ns, including clock to Q of about 0.5 ns
     - a register drives the engine's pin through one buffer
   * - ``out_tready`` to a register, a register to ``out_tdata``,
       ``out_tvalid``, ``out_tlast``
     - 2.8 ns
     - 3.26 ns
     - skid-buffer registers at the engine's pins
   * - ``ring_din``, ``ring_shift``, ``ring_update`` in, ``ring_dout`` out
     - 20 ns (40%)
     - 29.81 ns
     -
   * - ``tms``, ``tdi`` in
     - 20 ns
     - 29.81 ns
     -
   * - ``tdo`` out, launched on the falling edge of ``tck``
     - 20 ns
     - 50 - 25 - 20 - 0.19 = 4.81 ns
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40% of the period of the chain's clock
     - 3.56 ns in ``func``, 29.81 ns in ``shift``
     -
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - asynchronous
     - 6.25 ns from the pin, 20 ns in ``shift``, no hold check
     - released through the synchronizers (``trst_n`` straight into the TAP)

The macro figures below are taken from the slow Liberty of each macro at a
clock slew of 0.107 ns, an input slew of 0.062 ns and a 5 fF load on
``DOUT``, with the range over the whole table after them. Each figure is the
larger of rise and fall.

.. list-table:: Macro pins at the slow corner
   :header-rows: 1

   * - Pin
     - 2P 256x32
     - 1P 256x64
   * - clock to ``DOUT``
     - 5.31 ns (5.15 to 5.57)
     - 5.20 ns (5.04 to 5.46)
   * - ``MEN`` setup
     - 0.41 ns (-0.21 to 0.97)
     - 0.41 ns (-0.21 to 0.97)
   * - ``WEN`` setup
     - 0.40 ns (-0.22 to 0.97)
     - 0.40 ns (-0.22 to 0.97)
   * - ``REN`` setup
     - 0.08 ns (-0.61 to 0.65)
     - 0.08 ns (-0.61 to 0.65)
   * - ``ADDR`` setup, hold
     - -0.64 ns, 0.89 ns (hold 0.17 to 1.38)
     - -0.64 ns, 0.89 ns (hold 0.17 to 1.38)
   * - ``DIN``, ``BM`` setup, hold
     - -0.84 ns, 1.02 ns (hold 0.45 to 1.20)
     - -0.81 ns, 1.03 ns (hold 0.41 to 1.22)

At the fast corner clock to ``DOUT`` is 1.85 to 2.03 ns, and hold is 0.36 ns
on ``ADDR`` and 0.38 to 0.39 ns on ``DIN`` and ``BM`` at the same slews.

.. list-table:: Macro paths at the slow corner
   :header-rows: 1

   * - Path
     - Budget
   * - ``DOUT`` to the read register
     - 5.31 x 1.05 + 0.32 (scan flop setup) = 5.89 ns against 6.06 ns, so
       +0.16 ns at zero skew for the 2P macros and +0.28 ns for the line
       buffer, before the wire and the clock derating. About +0.1 ns is left
       to spend, so the register sits at the macro with no logic before it
   * - register to ``MEN``, ``WEN``, ``REN``
     - 6.25 - 0.19 - 0.41 = 5.65 ns, less an early macro clock of up to
       0.15 ns. These pins are driven straight from registers so that large
       slews (up to 0.97 ns of setup) and the clock window cannot break them
   * - register to ``ADDR``, ``DIN``, ``BM``
     - the negative setup gives 6.06 + 0.64 = 6.70 ns (6.90 ns on ``DIN``),
       less a delay cell of about 0.8 ns where hold needs one
   * - hold into ``ADDR``, ``DIN``, ``BM``
     - 0.89 to 1.02 ns plus 50 ps against a clock to Q of about 0.5 ns,
       so about 0.6 ns of delay is needed at the slow corner and 0.2 ns at
       the fast one. One ``sg13g2_dlygate4sd3_1`` (0.54 to 0.82 ns slow, 0.24
       to 0.39 ns fast) covers both
   * - node-table update: read register, forwarding compare and mux, area and
       box update, to ``DIN`` of port B
     - 6.06 - 0.56 (clock to Q) - 0.86 (delay cell) + 0.84 (``DIN`` setup),
       about 5.5 ns for the logic and its wires
   * - scan mux
     - 0.18 ns on every register path
