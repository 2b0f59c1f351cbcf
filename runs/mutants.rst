Surviving mutants
=================

The sign-off mutant check injects faults into the synthesized design and runs
the testbench against each. On the frozen RTL (5a6b94d) with the testbench
before commit bae2f57 it killed 28 of 30 mutants in all logic and 14 of 20 in
control logic, against bars of 26 and 14. The scene run now also fails below
the rate goal of 980 pixels per kilocycle, which kills mutant 99 (the region
filter's hand-over signal stuck low; scene rate 969). The other seven
survive. Each was run on every testbench run with the mutant switched on, and
only 93 and 99 changed any output, in cycle counts only.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no run sees it
   * - 0
     - ``u_merge_unit.discard_pending`` never reset (``rtl/merge_unit.sv``)
     - The flop keeps its clock during reset and clears within one edge, and
       the reset synchronizer gives clock edges in every reset. Set, it would
       discard label 0, which the node table masks.
   * - 28
     - BIST address bit 5 inverted (``rtl/engine_bist.sv``)
     - The March C- addresses are only visited in another order. With solid
       data on fault-free memories the result is the same, and the testbench
       can neither choose the addresses nor plant a memory fault.
   * - 93
     - ``state != STATE_FINISH || finish_go`` stuck at 1 in the merge unit's
       discard
     - A discard while a walk is pending moves a few cycles either way, so a
       minimum rate cannot catch it. A case in which a discarded label still
       has a pending walk is needed; ``model/gen_cases.py`` has none.
   * - 94
     - the upper scan's read-ahead test looks at the wrong slot
     - At most one prefetch comes a cycle late, and no run's cycle count
       changes. The specification promises no figure that it would break.
   * - 97
     - the upper scan's out-of-range branch sets ``active``
     - The branch is never reached; the check itself found its condition
       stuck at 0 to change no output (mutant 91).
   * - 103
     - ``!run.frame_start`` stuck at 1 in the merge unit's run take
     - A frame's first run and its configuration reach the merge unit on the
       same edge at the earliest, because the run detector takes no pixel in
       the capture cycle and rows are at least 16 wide.
   * - 109
     - the upper scan's ``start`` stuck at 1 before ``column_end``
     - The reloaded value differs from the right one only in states where no
       scan runs.

0, 97, 103 and 109 change no behaviour at the ports that the specification
defines. 28 needs a memory fault model in the testbench, and 93 and 94 need
directed cases and, for 94, a promised cycle figure.

Later testbench checks
----------------------

The TAP run now follows every macro's BIST port against March C- (Testbench,
Macro models). On a copy of the RTL with BIST address bit 5 inverted, as in
mutant 28, it fails on the first misplaced access::

    BENCH FAIL engine 0 u_node_bank0: BIST port out of March C- order with pixels offered: element 0: write at word 32 where w0 at word 0 comes

The directed case gained two frames of bright and dark runs under one bright
run, in which the merge unit gives a label back while the decided walk of
that label is still pending. A monitor on a copy of the RTL counted the
condition that mutant 93 changes 12 and 7 times in them. With mutant 93 on a
copy of the RTL the directed run still passes, and so did 600 random frames
with ``area_open`` from 1 to 20 in the engine unit bench. In every case seen,
the label given back was an alias, whose walk leads only through its
survivor, and the survivor's own area crossing marks the same nodes. Mutant
93 therefore changes no output that these cases reach, and it stays a
survivor.

With four engines, the sign-off mutant check on the testbench of commit
66476dc caught 26 of 30 mutants in all logic and 14 of 20 in control logic,
against bars of 26 and 14, and the coverage check found 98.7% of lines and
95.6% of branches. The draw differs from the one-engine draw above. BIST
address bit 5 inverted (now mutant 8) fails the run with planted faults
through the March C- order check, and the discard mutant (now 109) survives
as described. The survivors are 0, 4, 10 and 23 in all logic and 97, 102,
107, 109, 110 and 111 in control logic (``mutants.csv`` of that run).

Engine-level draw
-----------------

The engine's own sign-off draws 30 mutants over the engine's modules and 20
in its control logic, and runs the twelve testbench runs with each mutant
in the engine netlist. On the testbench of commit ba30516 it caught 22 of
30, against a bar of 26, and 15 of 20 in control logic. Eight mutants
survived, and each was written into a copy of the RTL and run on the runs
and on new frames in the simulator before the cases below were added.

The interface specification (Overflow) requires a lost frame to take the
rest of its pixels at the normal rate. The case files now carry the pixel at
which the model overflowed, in bits 31:8 of the INFO record, and the
testbench times the rows after that pixel's row where neither the driver nor
the sink holds the engine back. Mutant 20 takes the runs of a lost frame as
live runs, so each waits for a label that the full table cannot give::

    BENCH FAIL engine 0 frame 0 (lost): 3072 pixels of the rows after the overflow took 13235 cycles, more than 400 stall cycles

The RTL takes the same 3,072 pixels in 3,072 cycles.

The directed case gained a ramp of 90 one-pixel steps under a plateau of 80
pixels at gray 91, with ``area_open`` 185. The plateau holds the highest
label, so its open sum is the first of every row end, and only that sum
decides the lower steps before the run store fills (184 entries at the
peak). Mutant 31 reads the first open sum of a row end from label 0 and
skips it, and the store overflows in row 5::

    BENCH FAIL engine 2 frame 2: end of frame after 5 of 744 runs and 0 of 0 regions

The overflow case gained a frame whose last free label goes to a node of
level 150 over a core at 151, the only region, while the rest of the row
runs on with no label free. The free label offered then is 255, so with the
level enable stuck for every label, the region is lost::

    BENCH FAIL engine 0 frame 0: end of frame after 708 of 708 runs and 0 of 1 regions

Mutant 26 turned out to act on one unrolled enable only, that of label 68
(``level[8'h44]`` in the mutated netlist), and it survives for the reason
given in the table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no port sees it
   * - 6
     - ``first[249]`` of the touched-label encoder stuck at 0
     - The bit only clears the touched flag of label 249 when the first
       walker takes it. The walk marks the label alive on its next cycle,
       and a touched label that is alive is never picked again, so at most
       the second walker reads it once more. The flags are cleared at every
       row end.
   * - 7
     - the label writer's clear sets ``flushing``
     - The clear is BIST, during which the macro ignores its functional
       port. The write left over puts the last buffered word of the previous
       frame into the line buffer once BIST ends, and row 0 of the next
       frame writes every word of its width before row 1 reads one. Lanes
       beyond the width are never read.
   * - 11
     - the line buffer flags a returned read after writes as well
     - The upper scan takes a returned word only with the flag of its own
       read three edges before, and a write and a read never share a slot.
   * - 17
     - an open sum is added to a decided ancestor too
     - The add writes only the pending count and open sum of a decided node.
       A count starts fresh at the next row end and a sum is read fresh
       before it is used, so neither reaches a fold, a judgement or a
       release. The cost is one command cycle for each such ancestor.
   * - 24
     - the upper scan starts while the start state waits for a label
     - The scan is started again on the edge that leaves the start state,
       with the same run, carry and window. Reads that went ahead fill the
       word cache with words of the row above, which are the words the scan
       needs, and the label writer keeps priority on the port.
   * - 26
     - the level of label 68 written without its allocation
     - The offered label equals 68 while 68 is in use only on the cycle
       after it is taken, when the queue head is still the run that took
       it. The level is then written again with the same gray. With a full
       table the offered label is 255.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (ba30516)
     - After (22b7d9b)
     - Bar
   * - all
     - 22 of 30 (73.3%)
     - 24 of 30 (80.0%)
     - 26
   * - control
     - 15 of 20 (75%)
     - 15 of 20 (75%)
     - 14

The engine-level check therefore still fails its bar of 26. Six survivors
change no output value at the ports. Mutants 6, 17 and 24 change only the
cycle count of a row end or of a scan start, and the specifications give no
bound that a run could hold them to. Mutant 11 changes nothing at all.
Mutants 20 and 31 are caught by the overflow and directed runs. The control
survivors are 96, 102, 107, 108 and 109, as before. The twelve runs take
122 s together in the check's simulation of the mutated netlist, and 2 min
7 s in ``make bench``.

Engine-level draw with frame timing
-----------------------------------

The testbench now holds every frame's end to the cycle that the RTL gives
(``tb/README.rst``, Frame timing). Mutant 17, which adds an open sum to a
decided ancestor as well and so costs the closure scan a command cycle for
each such ancestor, is caught by it::

  BENCH FAIL engine 0 frame 0: end of frame in cycle 4996, where tests/cases/cycles.txt records cycle 4990 for run backpressure,seed=2

To see whether any run shows the other survivors at all, each of 6, 7, 11,
24 and 26 was built from the check's mutated netlist into the simulator with
a monitor that hashes every output port of the block in every cycle, and run
on the twelve testbench runs beside the netlist without a mutant. No survivor
changed any output in any cycle of any run, so no check on these runs, of
values or of timing, can catch them; each needs a state that the reasons in
the table above exclude. Their reasons stand as written there, and for 6 and
24 the remark that they change a cycle count is withdrawn: traced, neither
moves any output.

Mutant 24 starts the upper scan in every cycle in which the start state
waits with reads allowed. A monitor on a copy of the RTL found such waits
only for runs inside a row, behind a label being given back (two cycles) and
then a freed label not yet offered (one cycle), once in each node-table and
overflow frame. None came with a label offered while the command path was
busy, and none for a row's first run. The early scan can therefore gain at
most the eighth word of the run's window, which the waiting prefetch leaves
out, or for a row's last run, whose prefetch stops in the start state, the
words read during the wait.

The directed case gained a 333 x 2 frame in which row 0 leaves one label
free, so every run of row 1 waits for the label that the run before gives
back. The row's last run (28 pixels under one upper node, eight line-buffer
words) waits behind a one-pixel fold while the label writer stores the
51-pixel run before it. With mutant 24 in a copy of the RTL, the eighth word
is read in the one free port cycle of the wait instead of two cycles later
behind a write, and the frame ends a cycle early on every engine::

  BENCH FAIL engine 3 frame 3: end of frame in cycle 18009, where tests/cases/cycles.txt records cycle 18010 for run directed,seed=3

The directed run now simulates 1.24 ms of the block instead of 1.14 ms.

The engine's fourth whole sign-off run (``runs/signoff.rst``) drew the same
mutants::

  OPEN  mutants      1 of 2 items passed, 2034 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

25 of 30 in all logic (bar 26) and 16 of 20 in control logic (bar 14). The
control survivors are 96, 107, 108 and 109. The check's own proof leaves the
five all-logic survivors undecided, and the draw stays in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Draw
     - ba30516
     - 22b7d9b
     - b71d956 (frame timing)
     - Bar
   * - all
     - 22 of 30
     - 24 of 30
     - 25 of 30
     - 26
   * - control
     - 15 of 20
     - 15 of 20
     - 16 of 20
     - 14

Invariants of the engine survivors
----------------------------------

The reasons given for survivors 7, 11 and 26 each rest on an invariant of
the design. Each invariant is now an assertion in the RTL, which every
testbench run checks. The assertions are simulation code only (inside
``ifndef SYNTHESIS``, as the design's other assertions), and the engine's
synthesized netlist is bit for bit the same as before them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Invariant
     - Assertion
   * - 7
     - every word that row y + 1 reads was last written in row y of the
       same frame
     - ``rtl/merge_unit.sv``: each line buffer word is stamped with the
       frame and row of the run that last wrote it, a read carries the
       stamp into its cache slot, and each word that the upper scan uses
       (its current word, or the word after it when stepped through) must
       hold the row above in the same frame
   * - 11
     - a line buffer write and a read never share a port cycle
     - ``rtl/merge_unit.sv``: no read that the upper scan counts in flight
       was issued in a cycle in which the label writer held the port
   * - 26
     - the offered label equals a label in use only on the cycle after it
       is taken, with the same run at the queue head
     - ``rtl/node_table.sv``: a label offered as free while in use must be
       the label queued for allocation in that cycle, and the level then
       offered must equal the level queued with it

Reads that run ahead are not judged, only words that are used. A read
past a 1,024-pixel row's end wraps the word index to 0 and fetches words of
the current row, which no scan uses; a first version of the assertion that
judged every read fired there, in the workload run.

Each assertion was seen to fail on a copy of the RTL that breaks its
invariant, on the ``directed`` and ``workload`` runs:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - First message
     - Run outcome otherwise
   * - the upper scan's cache is not cleared at a row end
       (``scan_invalidate`` tied low)
     - ``merge unit: row 1 uses word 0 of row 0 in frame 0, in frame 1``
     - wrong runs, and a hang in the directed run
   * - the upper scan's read is granted in the label writer's cycles too
       (``read_grant`` tied high)
     - ``merge unit: the upper scan takes a word from a write's port cycle``
     - both runs end in BENCH PASS, so only the assertion shows it
   * - the free label search is registered twice, so a taken label is
       offered for two cycles
     - ``node table: label 1 offered while in use, not in the cycle after
       it was taken``
     - frame ends moved (``end of frame in cycle 1802, where
       tests/cases/cycles.txt records cycle 1805``)

On the RTL all twelve runs pass with the assertions. On copies of the RTL
with mutant 7, 11 or 26 written in (the label writer's clear sets
``flushing``; the line buffer flags a returned read after writes too; the
level of label 68 is written whenever 68 is queued, allocated or not), all
twelve runs also pass and no assertion fires, as the reasons say. The
mutant check simulates each mutant in the synthesized netlist, which holds
no assertions, so the assertions catch no mutant there.

Directed case for survivor 6
----------------------------

The ``overflow`` run gained a 512 x 2 frame on every engine (``area_open``
0). Row 0 holds 245 one-pixel peaks at gray 200, which take labels 2 to 246
over the background's label 1, and one pixel at gray 100 (label 247). Row
1 has four one-pixel peaks, which take labels 248, 249, 251 and 252; the
last lies over the pixel at 100, so the walk from the highest label is one
node longer than the walk from the lowest. At the frame's last row end the
walk from the lowest label takes 248 and then 249, while the walk from the
highest is on 251, and that walk comes free on the next cycle with no
touched label left. That is the state that mutant 6 changes.

A monitor on copies of the RTL with and without the mutant counted it on
the overflow run. The twelve runs before this frame never reached it: label
249 was touched at 32 row ends, but the walk from the highest label always
took 249 itself.

.. list-table::
   :header-rows: 1

   * - Count on the overflow run
     - Before
     - With the new frame
   * - row ends with label 249 touched
     - 8
     - 12
   * - the walk from the lowest label takes 249
     - 0
     - 4 (one cycle each, engine 0 frame 11, engine 1 frame 8, engine 2
       frame 6, engine 3 frame 3)
   * - the walk from the highest label then takes 249 again (mutant)
     - 0
     - 4, one cycle each

In that cycle the mutant's second walker takes label 249 where the RTL's
takes label 0 (nothing left). Its port B reads 249 for one cycle, finds it
alive, and ends in the same cycle as with label 0. Apart from
``touched[249]`` for one cycle and ``second_label`` and ``port_b_label``
for one cycle, only ``second_open_label`` differs in the closure scan: it
holds 249 instead of 0 until the next walk reloads it, and it is read only
with ``second_open_valid``, which is low in every cycle in which the two
differ. The block's outputs (``pix_tready``, ``out_tdata``, ``out_tvalid``,
``out_tlast``, ``ring_dout``, ``tdo``, ``scan_out``) were logged at every
change in both simulations of the overflow run, and the two logs are
identical (45,757 records). The mutant's copy passes the run, frame timing
included. A further copy that spends one more walk cycle after the extra
pick shows that such a cycle would be seen::

  BENCH FAIL engine 3 frame 3: end of frame in cycle 25636, where tests/cases/cycles.txt records cycle 25635 for run overflow

Survivor 6 is therefore reached and changes no output. Other modules than
the closure scan were not compared register by register. The new frame
adds 6.9% to the overflow run's simulated cycles (82,823 to 88,562).

Engine-level draw with the directed cases
-----------------------------------------

With the new frames of the directed and overflow runs, the engine's
mutant check (``signoff run signoff/mser_engine.toml --only mutants -j 12``
on the testbench of commit 5595ff3, 470 s) drew the same 30 and 20 mutants
and caught mutant 24::

  FAIL  mutants      2 of 3 items passed, 470 s
        fail pending/all: nothing fails under the pending row mser_engine:mutants:all: remove the row
        note: survivor 6 (all): rtl/priority_index.sv:42: u_closure_scan.u_touched_index.chosen[2297] stuck at 0
        note: survivor 7 (all): rtl/label_writer.sv:107: bit 0 of a constant inverted in 'end else if (clear) begin', in the logic of u_merge_unit.u_label_writer.flushing
        note: survivor 11 (all): rtl/line_buffer.sv:45: u_line_buffer.request_write stuck at 0 in '!request_write', in the logic of u_line_buffer.read_issued
        note: survivor 26 (all): rtl/node_table.sv:277: u_node_table.queued_allocate stuck at 1 in 'queued_allocate && queued_allocate_label == 8'(i)', in the logic of u_node_table.level

The only failing item was the pending row itself, which the check requires
to be removed once nothing fails under it, so ``signoff/pending`` was
removed. The control survivors are 96, 107, 108 and 109, as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - ba30516
     - 22b7d9b
     - b71d956 (frame timing)
     - 5595ff3 (directed cases)
     - Bar
   * - all
     - 22 of 30
     - 24 of 30
     - 25 of 30
     - 26 of 30
     - 26
   * - control
     - 15 of 20
     - 15 of 20
     - 16 of 20
     - 16 of 20
     - 14

.. list-table:: Engine survivors after the directed cases
   :header-rows: 1

   * - Mutant
     - Where it acts
     - Outcome
   * - 6
     - the overflow run's new frame, four times, one cycle each (counted)
     - no output moves (Directed case for survivor 6)
   * - 7
     - every BIST clear, as in the TAP runs (not counted)
     - every run passes; the invariant that row y + 1 uses only
       row y's words is an assertion
   * - 11
     - every label write (not counted)
     - every run passes; the invariant that a read in flight
       never shares a port cycle with a write is an assertion
   * - 26
     - each cycle in which label 68 is queued (not counted)
     - every run passes; the invariant that an offered label is
       in use only in the cycle after it was taken, with the same level
       queued, is an assertion
   * - 24
     - the directed run's new frame
     - caught, frame end a cycle early on every engine

For 7, 11 and 26 every output was traced in every cycle on the twelve runs
before the new frames (Engine-level draw with frame timing); on the new
frames the mutant check's runs pass, and the copies of the RTL with each
mutant pass them with no assertion firing, but their outputs were not
traced cycle by cycle.

The whole runs of release 1.1 (clean-clone run 5 in ``runs/signoff.rst``,
commit eef011c) drew the same: the engine 26 of 30 (2 others proved
equivalent) and 16 of 20, the top 26 of 30 (3 others proved equivalent) and
19 of 20, with the survivors named above and under Top-level draw. Both
levels' mutant checks pass.

Top-level draw
--------------

The top's sign-off draws its 30 and 20 over every module of the design file,
the engine's among them, since the top simulates the engine as its RTL.
``signoff run signoff/siderite_mser.toml --only mutants -j 3`` on the RTL
freeze with the testbench of this landing (53 minutes)::

  PASS  mutants      2 of 2 items passed, 3158 s
    note: survivor 0 (all): rtl/merge_unit.sv:758: g_engine[0].u_engine.u_merge_unit.discard_pending is never reset
    note: survivor 4 (all): rtl/priority_index.sv:42: g_engine[3].u_engine.u_node_table.u_walk_index.chosen[1307] stuck at 0
    note: survivor 10 (all): rtl/config_ring.sv:66: u_config_ring.held_config is never reset
    note: survivor 23 (all): rtl/merge_unit.sv:866: g_engine[1].u_engine.u_closure_scan.port_b_decided stuck at 0 in 'carry || port_b_decided'

26 of 30 in all logic (bar 26) and 14 of 20 in control logic (bar 14), both
exactly at their bars; the control survivors are 92, 99, 104, 108, 109 and
111. The check could not try the survivors for equivalence, because its proof
step ran out of memory (``yosys exited with -9``). The four survivors of the
all-logic draw wait for better tests. Mutant 10 leaves the ring's held
configuration without a reset, and the ``reset_ring`` run did not tell it
apart; why was not looked into.

With the frame-timing check (testbench of commit b71d956), ``signoff run
signoff/siderite_mser.toml --only lock,design,bench,coverage,mutants -j 8``
on commit c7f5ac8 caught 26 of 30 in all logic (3 others proved equivalent)
and 19 of 20 in control logic, in 20 minutes. The all-logic survivors are
0, 4, 10 and 23 as before; the only control survivor is 99 (the upper scan's
``ahead_word[k] >= word`` stuck at 1), which moves no frame's end and no
value in the runs; it was not traced further.

The top's whole run on a clean clone (``runs/signoff.rst``, clean-clone run
1, commit 12d26d0) drew the same: 26 of 30 (3 others proved equivalent) and
19 of 20 (2 others proved equivalent), with the same survivors. The engine's
run there drew 25 of 30 and 16 of 20, as in its fourth whole run.

Release 1.2 draws
-----------------

The RTL of release 1.2 changes the population, so both levels draw anew.
The engine's whole runs 7 and 8 (``runs/signoff.rst``) drew the same 30
and 20 mutants and passed::

  PASS  mutants      2 of 2 items passed, 3093 s
    note: survivor 6 (all): rtl/priority_index.sv:42: u_closure_scan.u_touched_index.chosen[2297] stuck at 0
    note: survivor 7 (all): rtl/label_writer.sv:107: bit 0 of a constant inverted in 'end else if (clear) begin', in the logic of u_merge_unit.u_label_writer.flushing
    note: survivor 11 (all): rtl/line_buffer.sv:45: u_line_buffer.request_write stuck at 0 in '!request_write', in the logic of u_line_buffer.read_issued
    note: survivor 26 (all): rtl/node_table.sv:278: u_node_table.queued_allocate stuck at 1 in 'queued_allocate && queued_allocate_label == 8'(i)', in the logic of u_node_table.level
    note: survivor 96 (control): rtl/priority_index.sv:26: u_closure_scan.u_sum_index.any[2051] stuck at 0 in 'any[level][2*j] || any[level][2*j+1]', in the logic of u_closure_scan.u_sum_index.any
    note: survivor 110 (control): rtl/merge_unit.sv:913: flush stuck at 0 as the condition of 'end else if (flush) begin', in the logic of u_merge_unit.left_label

That is 26 of 30 in all logic (bar 26) and 18 of 20 in control logic (bar
14). Survivors 6, 7, 11 and 26 are the mutants of release 1.1 on the same
lines, and their invariants stand as assertions (Invariants of the engine
survivors). Mutant 12 of this draw, ``u_output_stream.pair_open`` never
reset, survived the runs of the first new BIST checks and is caught by the
``tap`` run's BIST on the first beat after ``rst_n``, which a copy of the RTL
without that reset fails::

  BENCH FAIL engine 1: beat 10000002c000003d offered 0 cycles into BIST, after the beat that waited at its start and any type 3 beat owed

Survivor 26 depends on the cycles in which label 68 is queued: with the
testbench before that last check it was caught and 12 survived (26 of 30
either way); it was not traced further. Control survivor 110 leaves
``left_label`` loading during a flush, a data register that the merge unit
loads again before it uses it after the flush; survivor 96 was not traced.
Both draws stand exactly at or near their bar, and no new test was written
for 6, 7, 11, 26, 96 or 110.

The top's whole run of run 8 drew 30 and 20 mutants over the top and its
four engines and passed, 26 of 30 (3 others proved equivalent) and 18 of 20
(2 others proved equivalent)::

  PASS  mutants      2 of 2 items passed, 3970 s
    note: survivor 0 (all): rtl/merge_unit.sv:892: g_engine[0].u_engine.u_merge_unit.discard_pending is never reset
    note: survivor 5 (all): rtl/priority_index.sv:42: g_engine[3].u_engine.u_node_table.u_walk_index.chosen[1307] stuck at 0
    note: survivor 11 (all): rtl/output_stream.sv:50: '(skid_valid || beat_taken) && pair_open' stuck at 0 in 'if (out_free) begin'
    note: survivor 23 (all): rtl/merge_unit.sv:1000: g_engine[1].u_engine.u_closure_scan.port_b_decided stuck at 0 in 'carry || port_b_decided'
    note: survivor 100 (control): rtl/upper_scan.sv:67: 'ahead_word[k] >= word' stuck at 1
    note: survivor 110 (control): rtl/region_filter.sv:632: 'store_count != 9'd256' stuck at 1

None of these six was traced, and no test was written for them. Survivor 11
sits in the output stream's skid logic beside ``pair_open``, which keeps a
type 3 beat owed at the BIST start; the ``tap`` run's BIST checks with beats
waiting did not catch it, so the tests of that logic are weaker than its
mutant. The draw stands at its bar of 26 of 30.
