Scene throughput with open sums
===============================

Review case SR-1 was closed by judging every open node on its open sum at
each row end (specification, Streaming rules). The extra row-end work had to
be paid for elsewhere, so that the scene run keeps its goal of 980 pixels a
kilocycle. The cases were regenerated for four engines first, and each engine
ran its own scene frame (seeds 500 to 503) while the attempts below were
made, so their figures are those of the slowest of four different frames.
The scene run then gave the goal's own frame to every engine, and now gives
each engine its own frame again, at the goal (see the end).

Where the cycles went
---------------------

A stall counter on the input of each engine, split by the state of the merge
unit and the closure scan, gave for the slowest frame (engine 2) before any
change:

.. list-table::
   :header-rows: 1

   * - Activity
     - Cycles
     - Cycles with the input stalled
   * - merge unit on runs, or waiting for one
     - 30,708
     - 1,819
   * - row ends (31 of them)
     - 4,970
     - 1,092
   * - of which the compaction
     - 2,628
     - 965

The run queue fills in the rows with many short runs, and the row ends then
add their length to the backlog. Three kinds of cost stood out: the
compaction at one entry and more a cycle, the fold loop at three cycles a
fold, and an idle cycle between the release of a run and the take of the
next one, which 1,837 runs of that frame still spent after the first two
attempts.

Open sums
---------

The open sums shorten the compactions, because nodes are decided a row or
more earlier and fewer runs wait (1,709 to 1,187 store entries read over the
frame of engine 2). Engine 0 gained 46 cycles and engine 2 530.

Attempts
--------

#. Compaction. A header is written back as it is read and counted only once
   a run of its row stays, a run that ends its climb on an open node is
   written from the resolve state, and the first four entries are read while
   the closure scan runs. The row end hands over to the merge unit from its
   free state.
#. Fold loop. The next fold is picked on the cycle that issues the one
   before, so a fold takes two cycles, and the folds start as soon as the
   counts have cleared their ready flags.
#. Take after an early release. A run whose node reads as decided in the
   finish state now takes the next run of its row in the same cycle. Before,
   only a run that had seen its node decided in the state before could,
   which a run that ended in the join loop never had.

A fourth change, telling the compaction's end on the edge that enters its
done state, saved about ten cycles a frame but put the table read into the
closure scan's next state, the worst path of the estimate (+0.009 ns). It was
taken out again with the third attempt.

Results
-------

Scene figures are pixels a kilocycle from the first to the last pixel taken,
for engine 0 and for the slowest engine (engine 2 in every row). The workload
figure is that of its slowest engine. Cells and the layout estimate of the
worst path are from synthesis of the block with one engine.

.. list-table::
   :header-rows: 1

   * - Step
     - Scene, engine 0
     - Scene, slowest
     - Workload, slowest
     - Cells
     - Estimate (ns)
   * - before (790268e)
     - 980 (33,427 cycles)
     - 918 (35,679)
     - 129 (380,322)
     - 86,691
     - +0.055
   * - open sums
     - 981 (33,381)
     - 932 (35,149)
     - 129 (380,641)
     - 92,266
     - +0.119
   * - 1, compaction
     - 986 (33,230)
     - 938 (34,898)
     - 129 (379,921)
     - 93,042
     - +0.066
   * - 2, fold loop
     - 987 (33,174)
     - 942 (34,757)
     - 129 (379,835)
     - 94,444
     - +0.077
   * - 3, take after release
     - 994 (32,964)
     - 964 (33,980)
     - 134 (366,670)
     - 94,526
     - +0.014

With the cases generated for four engines each engine had a scene frame of
its own (seeds 500 to 503), and the scene run then ended with::

  engine 0: 32768 pixels in 32964 cycles
  engine 1: 32768 pixels in 33717 cycles
  engine 2: 32768 pixels in 33980 cycles
  engine 3: 32768 pixels in 32769 cycles
  FIGURE scene_pixels_per_kcycle 964

The rate goal was set on the frame of seed 500, which the testbench now gives
to every engine, started 131 cycles apart; the scene run gives 994 on the
slowest of them and passes. The three other natural-scene frames of seeds
501 to 503 stay below the goal at 964 to 1,000 pixels a kilocycle, so the
figure depends on the frame: in rows of short runs the merge unit needs more
than a cycle a pixel, and the slowest of those frames still stalls its input
for 1,212 cycles, 429 of them in row ends. This is a weakness of the rate on
other scenes, and no further attempt was made on it.

Every other testbench run passes. Three extra sets of 160 random frames each
(shading, ramps, cones and textures with ``area_open`` drawn to give open
sums work) passed against the model, and so did the engine unit test.

A scene frame for each engine
-----------------------------

The scene case now gives engine n the frame of seed 500 + n again, so that
the goal holds on four natural scenes at once. Three further changes to the
merge unit bring the slowest of them from 964 to 983.

A count of the merge unit's cycles on each frame, from the first pixel taken
to the last, split by state and by the cycles in which the run queue held 20
or more of its 32 runs, showed where the two slowest frames lost time. The
second figure of each cell counts the cycles with the queue that full, where
a cycle saved soon becomes a stall cycle saved.

.. list-table::
   :header-rows: 1

   * - Activity
     - Engine 2, before
     - Engine 2, after
     - Engine 1, before
     - Engine 1, after
   * - loop steps (climb, fold, link)
     - 11,925 / 5,382
     - 11,996 / 574
     - 10,606 / 2,010
     - 10,609 / 1,345
   * - next state, a neighbour read
     - 8,170 / 3,614
     - 5,482 / 246
     - 7,192 / 1,387
     - 4,953 / 628
   * - next state, waiting for the upper scan
     - 1,668 / 610
     - 1,763 / 99
     - 1,983 / 98
     - 1,903 / 96
   * - next state, other
     - 917 / 387
     - 941 / 39
     - 833 / 122
     - 837 / 90
   * - finish, taking the next run
     - 2,695 / 1,289
     - 2,730 / 156
     - 1,955 / 416
     - 2,240 / 346
   * - finish without a take, then the idle state
     - 965 / 322
     - 925 / 27
     - 1,713 / 236
     - 1,143 / 33
   * - finish, waiting for a discard
     - 1,049 / 471
     - 0 / 0
     - 739 / 175
     - 0 / 0
   * - finish, waiting to settle
     - 776 / 261
     - 777 / 42
     - 700 / 106
     - 712 / 83
   * - release, store and commit states
     - 165 / 58
     - 303 / 12
     - 322 / 13
     - 494 / 8
   * - row ends
     - 4,052 / 1,955
     - 4,062 / 437
     - 3,757 / 965
     - 3,729 / 726
   * - input stalled
     - 1,212
     - 31
     - 949
     - 537

#. Left neighbour. A run taken in the finish state staged the run before as
   its left neighbour and read that node again on port B in the next state,
   one cycle for every such run. It is the node the finish state reads on
   port A, and the new run's own node is fresh, so the run now enters the loop
   on its left neighbour at once.
#. Store header. The take in the finish state waited for a handoff that
   would hold a release or a store alike, and so for the row's store header,
   which is written only with the row's first stored run. In rows that
   released every run so far, each run went through the idle state. A run
   that is released now waits only for the output beat.
#. Discard. The tentative label of a run that joined another node was freed
   once the node table's pipeline was empty, which the runs' own commands
   seldom allowed, and the next run that joined a node could not leave the
   finish state early while that discard was pending. The label is now freed
   once no command in the pipeline names it, which the node table asserts in
   simulation.

.. list-table::
   :header-rows: 1

   * - Step
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
     - Workload, slowest
   * - before (77026a5)
     - 994 (32,964)
     - 971 (33,717)
     - 964 (33,980)
     - 999 (32,769)
     - 134 (366,670)
   * - 1, left neighbour
     - 999 (32,770)
     - 979 (33,442)
     - 985 (33,233)
     - 999 (32,769)
     - 140 (350,632)
   * - 2, store header
     - 999 (32,769)
     - 981 (33,390)
     - 989 (33,128)
     - 999 (32,769)
     - 141 (348,210)
   * - 3, discard
     - 999 (32,769)
     - 983 (33,305)
     - 999 (32,799)
     - 999 (32,769)
     - 141 (346,879)

Figures are as the scene run prints them, pixels a kilocycle cut to a whole
number, with the cycles from the first to the last pixel taken. Every
testbench run passes against the model. Frames end earlier in nearly every
run, so the cycle records of ``tests/cases/cycles.txt`` no longer hold and are
to be taken again. Of 274 frames, 267 end earlier, by up to 20,626 cycles,
four end later (backpressure by 324 cycles, the directed run by 9, the
overflow and sizes runs by 1) and three are unchanged; the scene frames are
compared with the earlier RTL on the same frames. The engine unit test passes
on its directed cases and, on each engine, on 160 random frames, twelve scene
frames of 1,024 x 16 at ``area_open`` 0, 16 and 256, and frames of vertical
stripes 4 to 10 pixels wide.

The engine was synthesized once after the changes (``make synth
TOP=mser_engine``), with the take's handoff test still written as a select on
the decided flag, since written as an OR of the same function: 92,454 cells
and 12,397 registers. The layout estimate misses the clock by 0.08 ns at
``pix_tready``, a register that drives the port directly, and by 0.074 ns
inside, from the region filter's compaction read through the node table to
the closure scan's flags. Neither path runs through the changed logic, but
no synthesis of the engine before the changes was made to compare with, so
the estimate's move is not known. The new paths start at port A's level and
decided flag, which now also steer the loop registers and the take, each
beside a longer path that the loop or the early release already has from the
same port, and at the pipeline's label registers, which the discard compares.

Rate survey
-----------

The scene run's four frames share one recipe, so the rate was also measured
on 24 further natural-scene frames and on vertical stripes, in the engine
unit test with the source always valid and the sink always ready, on the RTL
of this release (after the three changes above and the stall-free frame
start)::

  python3 tests/unit/engine/make_cases.py --scenes 24 --seed 3000 --out build/engine/scenes.memh
  python3 tests/unit/engine/make_cases.py --stripes --out build/engine/stripes.memh
  tests/unit/engine/run.sh build/engine/scenes.memh build/engine/stripes.memh

Each scene frame is 1,024 x 48 from ``scene()`` of ``model/gen_cases.py`` with
6 to 24 blobs, a gray step of 4, 6, 8 or 12 and noise of 10 to 30 on 1 to 4%
of the pixels, drawn again until it has 10 to 12 pixels a run and fits the
node table and the run store. ``area_open`` is 0, 16, 64 or 256 by seed.

The 24 frames ran back to back in one case file, so each count starts while
the engine still finishes the frame before. Measured alone on an idle
engine, as in the survey below, the same frames take up to 450 cycles fewer
(seed 3011: 54,141 cycles, 907.9 pixels a kilocycle), and seed 3010 one
cycle more.

.. list-table:: Scene frames, pixels a kilocycle
   :header-rows: 1

   * - Seed
     - Pixels a run
     - ``area_open``
     - Rate
     - Seed
     - Pixels a run
     - ``area_open``
     - Rate
   * - 3000
     - 11.80
     - 0
     - 1000
     - 3012
     - 11.91
     - 0
     - 992
   * - 3001
     - 11.93
     - 16
     - 1000
     - 3013
     - 10.27
     - 16
     - 998
   * - 3002
     - 10.17
     - 64
     - 998
     - 3014
     - 10.35
     - 64
     - 979
   * - 3003
     - 10.29
     - 256
     - 967
     - 3015
     - 10.69
     - 256
     - 942
   * - 3004
     - 11.88
     - 0
     - 990
     - 3016
     - 10.17
     - 0
     - 992
   * - 3005
     - 10.06
     - 16
     - 987
     - 3017
     - 10.49
     - 16
     - 997
   * - 3006
     - 11.22
     - 64
     - 1000
     - 3018
     - 11.53
     - 64
     - 998
   * - 3007
     - 11.06
     - 256
     - 987
     - 3019
     - 10.76
     - 256
     - 999
   * - 3008
     - 11.89
     - 0
     - 994
     - 3020
     - 11.33
     - 0
     - 996
   * - 3009
     - 11.30
     - 16
     - 999
     - 3021
     - 10.24
     - 16
     - 979
   * - 3010
     - 10.94
     - 64
     - 999
     - 3022
     - 11.12
     - 64
     - 998
   * - 3011
     - 10.07
     - 256
     - 903
     - 3023
     - 10.19
     - 256
     - 972

Six frames are under 980, four of them at ``area_open`` 256, and the
slowest, seed 3011, takes 903 (54,395 cycles for 49,152 pixels). The mean is
994 at ``area_open`` 0, 993 at 16, 995 at 64 and 962 at 256. The rate falls
with fewer pixels a run and more with the run store's peak use (correlation
0.43 and -0.63 over the 24 frames): the slow frames at 256 hold 147 to 182
stored runs at the peak, while seed 3019 at 256 holds 119 and takes 999. In
seed 3011 the merge unit spends 6,911 cycles in its finish state, 3,567 of
them waiting for an undecided node and 2,148 for a busy attribute update.

.. list-table:: Vertical stripes, 1,024 x 48, every row the same
   :header-rows: 1

   * - Run length
     - Cycles a run at ``area_open`` 0
     - Rate
   * - 4
     - 8.45
     - 473
   * - 6
     - 8.49
     - 704
   * - 8
     - 9.05
     - 883
   * - 10
     - 9.94
     - 1000
   * - 12
     - 11.90
     - 1000

At a large ``area_open`` every stripe frame overflows the run store within
its first three rows, so those figures measure a lost frame and are left
out. The scene target of 980 therefore holds on the scene run's four frames
and not on every natural-scene frame.

Survey of 6,000 frames and a search
-----------------------------------

The 24 frames above were too few to find the slow shapes. The survey was
run again on the same RTL (release 1.2) with
``tests/unit/engine/rate_survey.py``, which gives each frame alone to an
idle engine in the engine unit test, the source always valid and the sink
always ready, and counts the cycles from the first pixel's handshake to the
last, inclusive. The testbench also checks every frame's beats against the
reference model, and all measured frames passed::

  tests/unit/engine/run.sh
  python3 tests/unit/engine/rate_survey.py --family recipe --seed 3000 --count 2000 --jobs 14 --out build/survey/recipe48.csv
  python3 tests/unit/engine/rate_survey.py --family blobs --seed 0 --count 4000 --search 40 --keep 8 --children 6 --jobs 14 --save tests/cases/rate_slowest.json --out build/survey/blobs48.csv
  python3 tests/unit/engine/rate_survey.py --family recipe --seed 3000 --count 400 --height 96 --jobs 14 --out build/survey/recipe96.csv

Two descriptions of a natural scene were surveyed, every frame of them
1,024 pixels wide at ``area_min`` 1, ``stability_step`` 1, ``growth_max``
255 and ``area_open`` 0, 16, 64 or 256 by seed:

* Recipe: ``scene()`` of ``model/gen_cases.py`` as in the 24-frame survey,
  seeds 3000 to 4999, 10 to 12 pixels a run.
* Blobs: 6 to 24 Gaussian blobs with spreads of 4 to 120 by 1.5 to 30
  pixels and heights of -80 to +80 over a horizontal gradient of 20 to 200
  levels on a base of 0 to 256, a vertical ripple of 2 to 16 levels with a
  period of 24 to 96 rows, clipped to 0 to 255 and quantized to a gray step
  of 4 to 12, and 1 to 4% of the pixels moved by one or two gray steps.
  Each seed keeps its gray step and draws the rest again until the frame
  has 10.1 to 11.9 pixels a run. Frames that the reference model finds to
  overflow the run store are counted as lost and not run.

The search takes the 8 slowest blob frames of each ``area_open`` so far,
moves one to three of their parameters within the ranges above (a blob's
place, spread or height, a new blob, the gradient and base, the ripple,
the noise, or the gray step by one), and measures 6 children of each, 40
rounds in all. ``tests/cases/rate_slowest.json`` holds the four slowest
frames of each ``area_open`` that it found, and ``rate_survey.py --replay``
measures them again (the same figures, in 6 seconds with 14 workers).

.. list-table:: Pixels a kilocycle, 1,024 x 48, lowest of each ``area_open``
   :header-rows: 1

   * - Frames
     - Measured
     - 0
     - 16
     - 64
     - 256
     - Under 980
   * - recipe, seeds 3000 to 4999
     - 2,000
     - 962.1
     - 881.0
     - 929.0
     - 822.1
     - 311 (231 at 256)
   * - blobs, seeds 0 to 3999
     - 3,989 (11 lost)
     - 927.2
     - 871.9
     - 858.3
     - 804.8
     - 657 (423 at 256)
   * - blobs, found by the search
     - 7,534 (146 lost)
     - 707.9
     - 739.3
     - 582.8
     - 601.9
     - all but 2

One in a hundred of the drawn frames is under 882.5 (recipe) and 867.7
(blobs) at ``area_open`` 256, and under 970.6 and 974.5 at 0. The recipe at
1,024 x 96 (seeds 3000 to 3399) gives lows of 960.9, 878.5, 902.1 and 867.5,
and 114 of its 400 frames are under 980, so taller frames are slower on
average, while their lowest figures, from a fifth as many frames, are no
lower.

The search had not settled when it stopped. Its lowest figure still fell
from round 37 to round 40, from 620.9 to 601.9 at ``area_open`` 256 and
from 588.9 to 582.8 at 64, so 582.8 is the slowest frame found and not a
floor. The lowest figures of the search do not follow ``area_open``,
because each class was searched on its own. All four slowest frames have a gray step of
4, 59 to 75% of the frame clipped flat at black or white with only sparse
noise in it, and 54 to 71% of the runs in one window of 256 columns, where
narrow blobs cross many gray levels. The merge unit spends 4.8 to 6.2
cycles a run in its loop (climb, fold, link) against 3.9 on the drawn
frames, and the frames take 13.7 to 17.6 cycles a run against 11.1. The
engine then falls behind a source of one pixel a cycle by 0.35 to 0.72
cycles a pixel.

.. list-table:: Slowest frames found by the search (``tests/cases/rate_slowest.json``)
   :header-rows: 1

   * - Frame
     - ``area_open``
     - Pixels a run
     - Run-store peak
     - Cycles
     - Rate
   * - s0.40.0.071
     - 0
     - 10.18
     - 0
     - 69,434
     - 707.9
   * - s0.38.16.035
     - 16
     - 10.11
     - 96
     - 66,483
     - 739.3
   * - s0.40.64.045
     - 64
     - 10.26
     - 211
     - 84,332
     - 582.8
   * - s0.40.256.032
     - 256
     - 10.10
     - 246
     - 81,659
     - 601.9

The survey's script was seen to fail when the testbench prints no result
(``--binary /bin/true``: 16 of 16 frames failed, exit 1). Not surveyed:
widths other than 1,024, heights other than 48 and 96, settings other than
those above, pixel gaps and output backpressure, and frames sent back to
back.

What was not checked
--------------------

The open sums add 5,575 cells and 383 registers to the flat one-engine
netlist, which synthesizes to 93,651 cells in the engine's own run. With every module kept, the closure scan grows by 6,711 cells (the
inner flags, the sum search and the lookups of its flags by label) and the
node table by 1,283. The layout estimate stayed positive at every step, but by 0.014 ns at the
end against 0.055 ns before. The engine was then laid out with this RTL
(``layout_levels.rst``, run engine-5 of ``runs.csv``).
