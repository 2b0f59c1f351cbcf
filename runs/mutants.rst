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
