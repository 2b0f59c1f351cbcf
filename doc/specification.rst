siderite-mser specification
===========================

siderite-mser is the region-extraction stage of a machine-vision camera SoC.
It holds one engine per camera. Each engine reads 8-bit gray pixels in raster
order, builds the max-tree of the frame in one pass, and writes an MSER record
for every stable region together with every run of the frame, each run tagged
with its area-opened gray value. The block is one flat hardened macro,
``siderite_mser``, in IHP SG13G2 at 160 MHz, with ``ENGINES`` engines (2 to 4,
planned 4) and five SRAM macros per engine. Ports, registers and beat formats
are given in the interface specification (``doc/interface.rst``).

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

*Decided.* A node is decided once its stored area reaches ``area_open``. Every
ancestor of a decided node is decided as well, at once, including a node that
becomes an ancestor later through a merge. A decided node stays decided.

*Release.* After a run has been taken into its node, together with all its
merges and the decided marks that follow, the run is written at once with its
own gray as value when its node is decided. Otherwise it waits in the run
store, preceded by a row header entry if it is the first waiting run of its
row.

*Row end.* After the last run of row ``y``, the closure scan closes every open
node that has no pixel in row ``y``, children before parents, judges each one
and folds it into its parent. The run store is then compacted in order: each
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
