Whole sign-off runs
===================

Two levels
----------

With four engines the block is signed off in two levels, each with a
configuration of its own: ``signoff/mser_engine.toml`` for the engine, tested
where it stands by the top's testbench in all four copies, and
``signoff/siderite_mser.toml`` for the top, which reads the engine through
its LEF, GDS and Liberty views. The top's ``levels`` check needs a whole run
of the engine that says PASS on the same GDS and RTL.

Release 1.2: runs 6 to 8
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the RTL (the engine's BIST flush, the output at the BIST
start, the frame-start stall, the configuration crossing around a ring reset,
three merge-unit rate changes), the shift constraints, the engine's port
placement regions and the outlines, so both levels were laid out again.

**Run 6**, an engine whole run on this release's layout, was stopped by the
kernel for lack of memory while CI ran beside it (the run's DRC and its
Python process held about 14 GB). It gave no verdict. Whole runs are since
made with nothing else on the machine.

**Run 7**, on a fresh clone of commit ab26bea:

* The engine's whole run passed 28 checks and failed ``record`` alone: the
  workload's power read 152.0 mW against the 132.37 mW of release 1.1 in
  ``runs/signoff.csv``. The engine's rows of that file were renewed from this
  run's figures (commit 17dd843).
* The top's whole run failed ``slack`` in the shift mode: setup -3.03 ns at
  the slow corner on 683 endpoints, ``scan_en`` into the register ring. The
  shift constraints then raised ``ring_clk`` half a period after ``clk`` and
  let ``scan_en`` change up to 20 ns after ``clk``'s edge, which left the
  ring registers 5 ns. The
  checks seen passing before the run was left were design, size, structure,
  equiv, placement, antenna, parasitics, electrical, corners, grid,
  crossings, rtl, routing, lvs and power; its verdict was not read.

A version of the shift constraints that timed ``scan_en`` from both clocks
with a false path for each direction failed ``constrained`` in the top's
early run. The constraints of commit 392c18d raise ``ring_clk`` 10 ns after
``clk`` and time ``scan_en`` and ``test_mode`` from ``ring_clk``'s edge alone
(up to 20 ns after it); the top's early run then passed ``sdc`` (34 of 34),
``constrained`` (26 of 26) and ``exceptions`` (3 of 3).

**Run 8**, in the working checkout at commit 392c18d on a new machine with
an empty build folder (the build cache of run 7 was gone). Nothing else ran
beside the engine's run but the top's layout and a timing run of the top;
CI ran beside the top's run.

* Layouts: the engine with synthesis to GDS and views in 11 minutes, the
  top in 2 (engine-7 and top-8 in ``runs.csv``). The pin tables came out as
  committed.
* ``signoff run signoff/siderite_mser.toml --only timing`` before the
  engine's run: the top's timing groups passed (slack 69 of 69, setup
  +0.300 ns, hold +0.072 ns, constrained 26 of 26).
* ``make TOP=mser_engine signoff-level``, 130 minutes with its
  current-density and floorplan checks::

    PASS  slack        63 of 63 items passed, 2684 s
    PASS  gatesim      24 of 24 items passed, 5213 s
    PASS  power        3 of 3 items passed, 5533 s
    PASS  mutants      2 of 2 items passed, 6476 s
    PASS  ir           2 of 2 items passed, 6917 s
    PASS  drc          3 of 3 items passed, 7320 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_scene_pixels_per_kcycle=983 synth_cells=94125 die_area_um2=3.2802e+06 core_area_um2=3.2518e+06
    cell_area_um2=1.789e+06 wire_length_um=7.9266e+06 power_mw=152 period_ns=6.25 setup_slack_ns=0.064124
    hold_slack_ns=0.036927 timed_endpoints=1.0614e+05 exceptions=7 excepted_endpoints=0
    SIGNOFF PASS mser_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Every figure equals run 7's, and the draw is the same (survivors 6, 7,
  11, 26, 96 and 110). The bench's twelve runs took 213 s in the command's
  simulation on this machine (99 s at release 1.1 on the machine before).
* ``signoff run signoff/siderite_mser.toml -j 8 --record``, 66 minutes, with
  CI beside it; the outline and the engines' power changed the top's
  figures, so the run wrote them into ``runs/signoff.csv``::

    PASS  slack        69 of 69 items passed, 1712 s
    PASS  power        4 of 4 items passed, 1930 s
    PASS  lvs          10 of 10 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2260 s
    PASS  gatesim      24 of 24 items passed, 2278 s
    PASS  drc          3 of 3 items passed, 3342 s
    PASS  mutants      2 of 2 items passed, 3970 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_scene_pixels_per_kcycle=983 synth_cells=5710 die_area_um2=1.5205e+07 core_area_um2=1.4835e+07
    cell_area_um2=1.7861e+05 wire_length_um=1.1483e+06 power_mw=615.5 period_ns=6.25 setup_slack_ns=0.30035
    hold_slack_ns=0.071842 timed_endpoints=16419 exceptions=27 excepted_endpoints=5334 max_delays_ns=6.25
    SIGNOFF PASS siderite_mser: 30 passed; not applicable: frozen, rebuilt, faults, record

  ``record`` is not applicable in a run that records.
* The project's own checks, the top's current-density and floorplan checks
  and the drop estimate on these layouts: every check passes
  (``runs/checks.rst``, Results on the layouts of runs engine-7 and top-8),
  after the BIST gate-level check was made to read the ``tap`` run's new
  status lines.

**Run 9**, a second whole run of the top on the same layouts without
``--record`` (``--out build/signoff/siderite_mser_run9``), judged ``record``
against the figures that run 8 wrote, in 68 minutes, with the last own
checks of run 8 beside it at its start::

  PASS  drc          3 of 3 items passed, 3008 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS siderite_mser: 31 passed; not applicable: frozen, rebuilt, faults

Every other check passed as in run 8.


Release 1.1: clean-clone run 5 and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes no logic. It adds frames to the ``directed`` and
``overflow`` runs for the engine's surviving mutants 24 and 6, three
simulation-only assertions to the RTL (``runs/mutants.rst``), and the kit's
extra DRC rules to the engine's run (``decks.extra_rules = true`` in
``signoff/mser_engine.toml``, as the top runs them). The synthesized netlists
and the layouts are the same as release 1.0's (engine-6 and top-7).

Before the release, the engine's DRC alone (``--only drc``) on the release
1.0 layout ran the kit's 862 rules with the extra ones in 50 minutes, with
no marker. Its longest part, one of six extra-rule decks, ran 46 minutes on
one core.

**Run 5**: ``make signoff`` on a fresh clone of commit eef011c with an empty
build folder laid out both levels to GDS and ran both whole runs and the
project's own checks in 104 minutes (18:45 to 20:29), exit status 0::

  engine, 18:51 to 19:50
  PASS  mutants      2 of 2 items passed, 2472 s
  PASS  drc          3 of 3 items passed, 3526 s
  SIGNOFF PASS mser_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  top, 19:55 to 20:24
  PASS  drc          3 of 3 items passed, 1190 s
  PASS  mutants      2 of 2 items passed, 1751 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS siderite_mser: 31 passed; not applicable: frozen, rebuilt, faults
  own checks: scan-check, reset-check, bist-gates (status 11111111 after 25 reads), flat-timing: pass

The engine's draw caught 26 of 30 (2 others proved equivalent) and 16 of
20; the top's 26 of 30 (3 others proved equivalent) and 19 of 20. The DRC
ran 862 rules at both levels with no marker; at the engine it took 59
minutes beside the other checks and set the run's length. Every other figure
equals release 1.0's: engine setup +0.066 ns and hold +0.038 ns, 120,354
placed cells, 132.37 mW, drop 0.068% (VDD) and 0.072% (VSS); top setup
+0.218 ns and hold +0.055 ns, 7,999 placed cells, 358,581 over both levels,
537.05 mW, drop 0.432% (VDD) and 0.266% (VSS); scene 994 pixels a kilocycle.
Coverage is 98.98% of lines and 97.11% of branches at the engine and 98.80%
and 95.79% at the top. Both runs note that the twelve testbench runs take
99 s (engine) and 106 s (top) in the command's simulation, over the 40 s it
advises.

The model's own test of the overflow case still expected eleven frames on
eef011c and failed; ``make signoff`` does not run it, and a later commit
updates it (CI runs it).

``make signoff-release`` then ran ``signoff run --release`` at both levels
on the same layouts in 77 minutes (20:31 to 21:48), exit status 0::

  engine, 20:31 to 21:15
  PASS  drc          3 of 3 items passed, 1458 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 2263 s
  SIGNOFF PASS mser_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  top, 21:16 to 21:48
  PASS  drc          3 of 3 items passed, 1452 s
  PASS  levels       1 of 1 items passed, 0 s
          mser_engine: build/signoff/mser_engine-release/report.json says PASS
  SIGNOFF PASS siderite_mser: 31 passed; not applicable: frozen, rebuilt, faults

The release bars leave nothing open, and every check passed with the same
figures as run 5. At a release the command leaves out the kit's extra rules
over 10,000 cells whatever ``decks.extra_rules`` says, so the engine's
release DRC ran the 590 main rules, where its whole run in run 5 ran all 862.
The top's release DRC ran all 862. Density was not checked at either level.
``.ci/run`` passed all 15 steps on a clean clone of commit dc85ca4 in 43
minutes beside the release run.

Release 1.0: clean-clone runs 3 and 4 and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on a newly set-up machine with an empty build folder.

**Run 3** started ``make signoff`` on a fresh clone of commit d0b1204. The
engine was laid out to GDS in 6 minutes and its whole run ended as in run 2
below. The top's part would have stopped at once. The top's synthesis reads
the engine's abstract LEF, and nothing had built the engine's views yet on a
clean checkout::

  ERROR: [LIB-020] cannot read build/mser_engine/layout/views/mser_engine.lef: No such file or directory (os error 2)

The error was seen in a top build started beside the engine's run. Why
clean-clone runs 1 and 2 did not stop there was not traced. Commit 645e045 makes the top's synthesis and cell count wait for the
engine's views. The clone was moved to 645e045 (the Makefile was the only
change) while the engine's run went on. The top's layout and views were then
built there, and ``make signoff`` finished with exit status 0 in 79 minutes:
the engine's run, then the top's run, then the project's own checks. The
verdicts and figures equal run 4's.

**Run 4** is the release run. ``make signoff`` on a fresh clone of commit
645e045 (tag ``v1.0``), with an empty build folder, laid out both levels to
GDS and ran both levels' whole sign-off runs and the project's own checks in
80 minutes, exit status 0. Then ``make signoff-release`` ran ``signoff run
--release`` at both levels on the same layouts::

  make signoff (09:30 to 10:50)
  SIGNOFF OPEN mser_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed, 1915 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  SIGNOFF OPEN siderite_mser (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
  OPEN  levels       0 of 1 items passed, 0 s
          fail mser_engine: build/signoff/mser_engine/report.json says OPEN
  own checks: scan-check, reset-check, bist-gates (status 11111111 after 25 reads), flat-timing: pass

  make signoff-release (from 10:50)
  FAIL  mutants      1 of 2 items passed, 1648 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  SIGNOFF FAIL mser_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  FAIL  levels       0 of 1 items passed, 0 s
          fail mser_engine: build/signoff/mser_engine-release/report.json says FAIL
  SIGNOFF FAIL siderite_mser (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
  (10:50 to 11:51; make signoff-release exit status 2)

The release bars leave nothing open. A pending item therefore fails there,
and every other check passed again. The release DRC of the engine ran
without the kit's extra rules ("a release of over 10,000 cells"), as in the
whole runs. The top's release DRC ran them (8,003 cells). Density was not
checked at either level. The engine's release run took 35 minutes and the
top's 26.

The figures of run 4 equal those of the engine's run of c634ec3 and top run 3,
which are recorded below:

* engine: setup +0.066 ns, hold +0.038 ns, 120,354 placed cells, 132.37 mW,
  drop 0.068% (VDD) and 0.072% (VSS), coverage 98.95% of lines and 97.03% of
  branches;
* top: setup +0.218 ns, hold +0.055 ns, 7,999 placed cells, 358,581 over both
  levels (``all_levels_cells``), 537.05 mW, drop 0.432% (VDD, 5.19 mV), mutants
  26 of 30 and 19 of 20;
* own checks: flat timing +0.061 ns setup, +0.059 ns hold, +0.440 ns shift;
  current density 18.9% (engine) and 42.5% (top) of the LEF limit at
  1.25 times peak; the floorplan and scan checks pass at both levels.

The engine's whole run took about 40 minutes here, where it had taken 104 on the
machine before. Its activity simulation ran in well under the doubled limit.
``make views`` at both levels wrote every hand-off view on run 3's build and
again on run 4's clean clone. The generated pin tables ``doc/pins_mser_engine.rst`` and
``doc/pins_siderite_mser.rst`` came out the same as the committed ones.

Clean-clone runs
~~~~~~~~~~~~~~~~

``make signoff`` on a fresh clone of the repository, on a new machine, lays
out both levels from the RTL to GDS and views, runs the engine's whole
sign-off and then the top's, each followed by the current-density and
floorplan checks, and ends with the project's own checks on the final
layouts. Both layouts came out as in runs engine-6 and top-6 (engine +0.061 ns
setup and +0.040 ns hold, top +0.194 ns and +0.090 ns in the layouts' own
timing), in 16 minutes.

**Run 1**, commit 12d26d0, 2 hours 8 minutes::

  SIGNOFF FAIL mser_engine (not signed off): 26 passed; failed: power, ir, record; open: mutants; not applicable: frozen, rebuilt, levels, faults
  ERROR power        0 of 1 items passed, 4484 s
          error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes
  SIGNOFF FAIL siderite_mser (not signed off): 28 passed; failed: gatesim, record; open: levels; not applicable: frozen, rebuilt, faults
  FAIL  gatesim      12 of 24 items passed, 1056 s
          fail final/test=workload: fails from seed2: %Error: mser_engine.sv:564: Assertion failed in siderite_mser_tb.dut.u_g_engine[1].u_engine: run latency: no attribute write 4 edges after the push
  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 7.5642, recorded as 537.06 (within 10.7)

Two causes, each mended in a commit of its own:

* The engine's power check simulates the workload on the engine's final
  netlist in all four copies and counts every net's toggles. Run alone on
  the same build, that simulation took 43.6 minutes on one core, over the
  command's 40-minute limit for one tool run; the fourth whole run had
  finished it within the limit on the machine before. Without the engine's
  power, its drop and record checks failed, and the top counted the engines
  at 0 mW (7.56 mW in all, against 537.06 recorded). ``patience = 2`` in
  ``signoff/mser_engine.toml`` doubles the limits (commit 05151df).
* The top's gate-level runs start from random register states and run the
  engines as RTL. From the second start state an engine took a ``clk`` edge
  before its reset first fell, with its run-latency watch set by the start
  state, and the assertion fired in all 12 runs. The testbench now holds the
  design's assertions off until the power-up has asserted the resets
  (commit 8980769); ``signoff run signoff/siderite_mser.toml --only gatesim``
  then passed 24 of 24.

Every other check of both levels passed in run 1, among them the engine's
slack (+0.066 ns setup, +0.038 ns hold), clocks (port registers within
0.387 ns of the mean, at most 0.5), DRC (590 rules) and LVS, and the top's
slack (+0.283 ns setup, +0.084 ns hold), clocks, DRC (862 rules), LVS,
mutants (26 of 30, 19 of 20) and coverage (98.77% of lines, 95.70% of
branches).

**Run 2**, commit 05151df, the engine's and the top's whole runs and the
own checks (the layouts unchanged)::

  SIGNOFF OPEN mser_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed, 3631 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  power        3 of 3 items passed, 4821 s
          pass total : 132.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  PASS  ir           2 of 2 items passed, 5871 s
          pass drop/VDD : 0.067917 % (at most 0.7), 0.815 mV at clkbuf_9_65__f_clk (39.431, 113.122)
          pass drop/VSS : 0.07175 % (at most 0.7), 0.861 mV at u_node_table.level[104][5]$_DFFE_PP_ (2321.7, 676.922)
  PASS  record       15 of 15 items passed, 0 s
  figures: power_mw=132.37 setup_slack_ns=0.066159 hold_slack_ns=0.038245 placed_cells=120354 logic_cells=88446
  (top, the same run)
  PASS  power        4 of 4 items passed, 489 s
  PASS  gatesim      24 of 24 items passed, 938 s
  FAIL  ir           0 of 2 items passed, 1132 s
          fail drop/VDD: 2.6599 % (at most 0.9), 31.9 mV at g_engine[3].u_engine (3691.84, 741.19)
          fail drop/VSS: 3.0434 % (at most 0.9), 36.5 mV at g_engine[2].u_engine (1207.12, 729.85)
  PASS  lvs          10 of 10 items passed, 1157 s
  PASS  drc          3 of 3 items passed, 2062 s
  PASS  record       16 of 16 items passed, 0 s
  figures: power_mw=537.06 setup_slack_ns=0.28275 hold_slack_ns=0.078676 synth_cells=5233 die_area_um2=1.5e+07
  SIGNOFF FAIL siderite_mser (not signed off): 29 passed; failed: ir; open: levels; not applicable: frozen, rebuilt, faults

The top's mutant check passed at 26 of 30 and 19 of 20, as in run 1. The
project's own checks after the top's run were still running when this
record was written; in run 1, on the same layouts, all passed.

The engine's run took 104 minutes with its current-density and floorplan
checks, the workload's activity simulation 53 minutes of it, within the
doubled limit. Its figures equal those of its fourth whole run.

With the engines' power of their own run (132.4 mW each, 537 mW for the
block), the top's drop fails on both rails, where run 1, with the engines at
0 mW, had passed at 0.074%. This record first said that the analysis' own
VSS files gave only 0.08%; read again, run 2's VSS log and voltage file give
3.04% as the check does, and the 0.08% came from an earlier run's files in
another build folder. The project's current-density check fails the top's
VDD (``runs/checks.rst``). Both were mended in the top's grid and the
engine's abstract, below.

Top supply grid and run 3
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 2's top currents showed the cause. The drop analysis joins all
rectangles of an engine's supply pin in one node and draws the engine's
current at the middle of each rectangle; the engine's abstract gave each of
its Metal5 supply straps as one 2,326 um rectangle, so the straps carried
each engine's current lengthwise to their middles. The VSS currents of run 2
converge on x = 1,207 um inside engine 2, 0.77 mA on each side of every
strap. Two changes, each in a commit of its own:

* Commit 18347ad writes each engine supply strap in the abstract as one
  rectangle a crossing of the top's straps of its rail, centred on it, the
  points that also feed the engine's own analysis. The drop analysis of run
  2's layout, re-run by hand with that abstract, gave 1.16% (VDD) and 1.41%
  (VSS): the rest lay in the supply band.
* Commit 4e2117f rebuilds the band: 24 and 22 um collectors, VSS taps
  through breaks in the outer collector on TopMetal1 in place of Metal5
  fingers under an 8 um pad (which carried 55 mA sideways in one 10 um
  piece), a Metal5 bar under the outer collector, and 26 um VDD bridges with
  132 TopVia1 cuts each in place of 8 and 4 cuts of a sparse array in series
  (layout top-7, ``runs.csv``; specification, Supply grid).

An interrupted engine run on the way: the first whole engine run of this
work was stopped by the machine's memory limit while a trial DRC of the top
ran beside it (the kernel ended the sign-off process after the engine's drc
had passed, with no verdict), and was run again alone.

**Engine run of commit c634ec3** (run alone after the interruption) and
**top run 3**, on layouts engine-6 and top-7 in this checkout's build,
rebuilt from committed files; the top's run read ``signoff/pending`` of
commit e6af854, which drops the top's drop row::

  SIGNOFF OPEN mser_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed, 2450 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  power        3 of 3 items passed, 5316 s
  PASS  ir           2 of 2 items passed, 6783 s
  figures: power_mw=132.37 setup_slack_ns=0.066159 hold_slack_ns=0.038245 (placed 120,354, synthesized 93,646)
  (top)
  PASS  slack        69 of 69 items passed, 71 s
  PASS  power        4 of 4 items passed, 608 s
          note: each mser_engine counts with the 132.4 mW of its own run
  PASS  ir           2 of 2 items passed, 943 s
          pass drop/VDD : 0.43233 % (at most 0.9), 5.19 mV at clkbuf_6_9__f_register_clock_root_net (3895.16, 1463.31)
          pass drop/VSS : 0.26617 % (at most 0.9), 3.19 mV at clkbuf_leaf_40_register_clock_root_net (1528.2, 1466.26)
  PASS  lvs          10 of 10 items passed, 1888 s
  PASS  mutants      2 of 2 items passed, 1969 s
  PASS  record       16 of 16 items passed, 0 s
  figures: power_mw=537.05 setup_slack_ns=0.21755 hold_slack_ns=0.055353 synth_cells=5233 die_area_um2=1.5e+07
  SIGNOFF OPEN siderite_mser (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

The engine's figures equal those of clean-clone run 2. The top's drop check
passes with margin on both rails; its DRC (862 rules), LVS, mutants (26 of
30, 19 of 20), gate simulation (24 of 24) and every other check pass, and
only ``levels`` stays open, on the engine's mutant draw. The top's setup
slack reads +0.218 ns (the ``pix_tuser[3]`` input into engine 3) and hold
+0.055 ns (``scan_in[12]`` into the configuration registers), from +0.283
and +0.079 ns on top-6: the layout was rebuilt and its paths came out
differently, all within their limits. The top's current density passes at
42.5% at worst, the project's own checks pass (``runs/checks.rst``), and the
estimate with the engines taken apart reads 1.36% (VDD) and 1.44% (VSS).
A whole ``make signoff`` from a clean clone was not repeated after these
commits; ``.ci/run`` on a clean clone of commit c634ec3 passed.


Engine, fourth whole run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mser_engine.toml -j 7 --record`` on commit c7f5ac8,
after the engine had been rebuilt on a new machine from the netlist to GDS
and views (``make TOP=mser_engine views gds``, layout of run engine-6 with the
same slack: +0.061 ns setup, +0.040 ns hold in the layout's own timing). It
took 40 minutes and wrote the engine's rows of ``runs/signoff.csv``. The
third whole run, on the same RTL and layout before the machine was replaced,
had ended the same way except that its record check failed, because it ran
without ``--record`` and the file had no row for the engine. Verdict::

  SIGNOFF OPEN mser_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Excerpts::

  PASS  slack        63 of 63 items passed, 562 s
        pass setup/func/slow_1p08V_125C : 0.066159 ns, u_merge_unit.node_y[1]$_DFFE_PN0P_/Q to u_node_table.child_match[248]$_DFF_P_/D
  PASS  lvs          11 of 11 items passed, 892 s
  PASS  drc          3 of 3 items passed, 1259 s
        note the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note density was not checked
  PASS  clocks       15 of 15 items passed, 1364 s
        pass port_skew/func/slow_1p08V_125C/clk : 0.38669 ns (at most 0.5), 0 of 6237 port registers over
  PASS  routing      6 of 6 items passed, 1438 s
  PASS  gatesim      24 of 24 items passed, 1608 s
  PASS  power        3 of 3 items passed, 1908 s
        pass total : 132.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  OPEN  mutants      1 of 2 items passed, 2034 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  ir           2 of 2 items passed, 2408 s
        pass drop/VDD : 0.067917 % (at most 0.7), 0.815 mV at clkbuf_9_65__f_clk (39.431, 113.122)
        pass drop/VSS : 0.07175 % (at most 0.7), 0.861 mV at u_node_table.level[104][5]$_DFFE_PP_ (2321.7, 676.922)
  figures: bench_scene_pixels_per_kcycle=994 synth_cells=93646 die_area_um2=3.2735e+06 core_area_um2=3.2451e+06
  cell_area_um2=1.7865e+06 wire_length_um=8.0598e+06 power_mw=132.37 period_ns=6.25 setup_slack_ns=0.066159
  hold_slack_ns=0.038245 timed_endpoints=1.0557e+05 exceptions=7 excepted_endpoints=0

Every other check passed as well: lock, design, size (88,446 cells without
buffers and ties), structure, placement, antenna, bench, equiv, grid,
crossings, coverage (98.95% of lines, 97.03% of branches), electrical,
parasitics, corners, macros, exceptions, constrained, sdc, rtl and goals. The
engine's drop is fed at the 5,002 VDD and 4,941 VSS points where the top's
TopMetal1 straps cross its Metal5 straps (``power.sources``), at the
workload's power; at 1.25 times that power it scales to 0.085% (VDD) and
0.090% (VSS). The only open item is the mutant draw (``runs/mutants.rst``,
``signoff/pending``).

Engine, first whole run
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mser_engine.toml -j 6`` on the layout of run engine-5
(``runs.csv``, commit 66069b6). It was stopped after 88 minutes, with the
mutant, gate simulation, power and drop checks still running, once two
failures were known::

  FAIL  structure    5 of 6 items passed, 121 s
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": config_held[105], config_held[116]
  FAIL  slack        61 of 63 items passed, 3414 s
          fail setup/func/slow_1p08V_125C: -0.013496 ns (at least 0), u_node_table.queued_discard$_DFF_PN0_/Q to u_node_table.walk_pending[191]$_DFF_PN0_/D; 1 of 25005 endpoints miss, by 0.0135 ns in all
  PASS  lvs          11 of 11 items passed, 3439 s
  PASS  drc          3 of 3 items passed, 3554 s

Bits 10 of the width and height fields reach the engine and are read nowhere,
because the engine counts with both less one in 10 bits; they are now listed
under ``[[allow]]`` with that reason. The layout's own timing of the same path
read +0.064 ns where sign-off read -0.0135 ns: the data arrived 0.087 ns later
in sign-off's timing (7.5116 against 7.4245 ns), through a chain of
``sg13g2_buf_2`` repeaters on nets of 37 to 51 fF. The two timings had agreed
to the picosecond on the one-engine layout. The cause was not found; the
engine's ECO now aims at +0.1 ns, and reached +0.061 ns in the layout's
timing. Every other check that ended passed, among them bench, coverage,
equiv, rtl, crossings, grid, antenna, electrical, DRC and LVS.

Engine, second whole run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mser_engine.toml -j 6`` on the layout of run engine-6
(commit 7e9b33e, with the ECO aiming at +0.1 ns and the unread width and
height bits listed). Checks that had ended when the work landed::

  PASS  structure    7 of 7 items passed, 137 s
  PASS  crossings    6 of 6 items passed, 495 s
  PASS  grid         7 of 7 items passed, 639 s
  PASS  bench        15 of 15 items passed, 974 s
  PASS  electrical   28 of 28 items passed, 986 s
  PASS  slack        63 of 63 items passed, 994 s
  PASS  equiv        6 of 6 items passed, 1078 s
  PASS  placement    3 of 3 items passed, 1640 s

Its mutant check, gate simulation, power and drop, DRC, LVS, routing and the
figures of the run had not ended when it was stopped for the landing, after
97 minutes. The
mutant draw is the one listed in ``signoff/pending`` (24 of 30 in a separate
run of that check), so this run cannot end in PASS, and the top's ``levels``
and LVS wait for it.

Top, runs of groups
~~~~~~~~~~~~~~~~~~~

The top's whole run waits for an engine run that says PASS, so its check
groups were run on their own while the engine's whole run went on:
``signoff run signoff/siderite_mser.toml --only logic,layout,timing,decks -j 4``
on the layout of run top-5, which reads the engine's views of run engine-6::

  PASS  rtl          6 of 6 items passed, 136 s
  PASS  slack        69 of 69 items passed, 194 s
          note: timed by the project's Liberty views as given, not flat: mser_engine
  PASS  routing      6 of 6 items passed, 422 s
  PASS  power        4 of 4 items passed, 443 s
  PASS  clocks       33 of 33 items passed, 450 s
  PASS  sdc          34 of 34 items passed, 452 s
  ERROR lvs          10 of 11 items passed, 1436 s
          error inside/mser_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  PASS  ir           2 of 2 items passed, 2064 s

The crossing check failed on the first of these runs: the configuration
named the BIST done and pass registers inside the engine, which the top sees
only as the engine's ``bist_done`` and ``bist_pass`` pins. With the pins named
it passes (11 of 11 items). An earlier run of the same groups failed ``sdc``
on a 20 ns bound on the reset pins in scan shift, above the locked 6.25 ns of
every ``set_max_delay``; the bound is back at 6.25 ns, and the flat timing of
the reset path in shift stays listed (``checks.rst``). The top's LVS takes
the engine instances as clean only once the engine's own whole run says
PASS, which waits for the engine's mutant draw (``signoff/pending``).

The top's power and drop checks counted the four engines at 0 mW, since a
hardened block's power comes from its own whole run and the engine's had not
reached its power check; the top's drop of 0.08% (VDD) and 0.07% (VSS) is
therefore the drop of the top's own cells alone. Its DRC had not ended when
the work landed.

One engine, third run
---------------------

``signoff run signoff/siderite_mser.toml -j 8 --record`` ran on commit
f50b11c (RTL freeze 5a6b94d), with the lock beside the checkout, after the
layout had been rebuilt from the netlist to GDS in 8.6 minutes on 6 threads
(``runs/layout_closure.rst``, route-9). The run took 40 minutes and wrote
``runs/signoff.csv``.

Verdict: ``SIGNOFF PASS siderite_mser: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Excerpts::

  PASS  slack        60 of 60 items passed, 912 s
  PASS  clocks       33 of 33 items passed, 1434 s
  PASS  constrained  26 of 26 items passed, 1434 s
  PASS  ir           2 of 2 items passed, 2050 s
  PASS  lvs          11 of 11 items passed, 2205 s
  PASS  mutants      2 of 2 items passed, 2424 s
  PASS  drc          3 of 3 items passed, 2430 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: bench_scene_pixels_per_kcycle=980 synth_cells=86686 die_area_um2=3.2918e+06
  core_area_um2=3.1456e+06 cell_area_um2=1.6676e+06 wire_length_um=7.4072e+06 power_mw=122.42
  period_ns=6.25 setup_slack_ns=0.064786 hold_slack_ns=0.079774

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 106,762 (86,686 synthesized, 12,394 registers)
   * - die
     - 2,273.76 x 1,447.74 um, utilization 68.2%
   * - setup slack, func and bist, slow corner
     - +0.065 ns (run store ``A_DOUT`` to its read register,
       ``runs/final_paths.txt``)
   * - hold slack, fast corner
     - +0.080 ns (line buffer write mask to the macro)
   * - setup slack, shift, slow corner
     - +1.18 ns
   * - clock latency and skew (clk, slow)
     - 1.66 ns mean, 0.294 ns skew, clock-pin slew 57 ps
   * - port skew (clk, slow)
     - 0.113 ns, 0 of 121 port registers over
   * - power on test=workload (typical)
     - 122.4 mW (clock 34.6 mW)
   * - static IR drop
     - 0.406% VDD (4.88 mV), 0.368% VSS, limit 1.6%
   * - router violations, DRC, LVS
     - 0, pass (KLayout deck, extra rules off), pass
   * - coverage
     - 98.3% of lines, 95.0% of branches
   * - mutants
     - 28 of 30, 15 of 20 in control (``runs/mutants.rst``)
   * - scene rate
     - 980 pixels per kilocycle (goal 980)

Notes of the run that bound what it shows: the DRC ran without the kit's
extra rules and without density, and the macros are black boxes in DRC and
LVS; the crossing check takes the scan inputs as 0; power comes from a run
without cell delays, so glitch power is left out; the IR drop is static.

The project's own checks on the final layout (``make signoff`` runs them after
the sign-off command) are in ``runs/checks.rst``.

One engine, first and second runs
---------------------------------

The two earlier runs read the RTL before the freeze. The first, on commit
0bb3aab, ended ``SIGNOFF FAIL`` with slack at -0.567 ns and the scene goal at
814; the second, on 80de560 with the ECO stage, left slack at -0.252 ns on 29
endpoints and the scene goal open. Their records follow.

First run: failures
~~~~~~~~~~~~~~~~~~~

*Slack.* Setup misses at the slow corner in the func and bist modes::

  setup/func/slow_1p08V_125C  -0.56678 ns, g_engine[0].u_engine.u_node_table.queued_alias_from[6]$_DFF_P_/Q
                              to g_engine[0].u_engine.u_node_table.child_match[35]$_DFF_P_/D; 102 of ...

The failing paths start at node-table and region-filter registers and end at
the merge unit's and closure scan's table ports and the node table's rename
compares. Each carries about 3 ns of logic and spans the node table's 255
entries across the die. The flow's own final timing read -0.393 ns on the same
layout with its extraction. The ECO stage (``runs/layout_eco.rst``) recovered
0.11 ns on the working layout and was not applied here. The rest needs an RTL
pipeline stage in these loops.

*Constrained.* In the shift mode two false paths through ``scan_en`` between
``clk`` and ``ring_clk`` removed the crossings' bound. They were replaced after
this run (commit 80de560) by timing the two tester clocks as one 50 ns step
with the hold check from ``ring_clk`` to ``clk`` dropped. ``signoff run
--early`` on the placed DEF then passed ``constrained`` 26 of 26 and
``exceptions`` 3 of 3. The whole run has not been repeated.

*Goals.* ``bench_scene_pixels_per_kcycle`` is 814 against 980. The merge unit
climbs one chain step a cycle, and the row end stalls it.

*Record.* ``runs/signoff.csv`` is written by a run with ``--record``, which
this run was not.

First run: own checks
~~~~~~~~~~~~~~~~~~~~~

``make checks`` on the placed netlist passed the scan shift through all 16
chains, the four-state reset check and BIST on the gate-level netlist
(``runs/checks.rst``). ``make current-density`` on this run's current files, at 1.25 times the
workload's power, found every matched segment within its limit and still
failed, because 3 VSS segments outside the macros match no supply wire or via
in the final DEF::

  pass  VDD Metal1: 0.403 mA/um at (1951.7, 1379.7), 40.3% of the limit 1.0
  pass  VSS Metal1: 0.326 mA/um at (2036.2, 1375.9), 32.6% of the limit 1.0
  pass  VDD TopMetal1: 0.755 mA/um at (545.4, 1370.9), 5.0% of the limit 15.0
  FAIL  VSS: 3 segments outside the macros match no supply wire or via in the DEF

The earlier quick run on the working layout passed at 45.1% on Metal1
(``runs/layout_one_engine.rst``). The unmatched segments are not explained
yet.

Second run
~~~~~~~~~~

The whole run was repeated with ``--record`` on a clean clone of commit
80de560 (the shift constraints fixed, the ECO stage in the flow), after
``make gds``. It wrote ``runs/signoff.csv`` and ended::

  OPEN  slack        58 of 60 items passed, 775 s
        fail setup/func/slow_1p08V_125C: -0.25204 ns (at least 0), g_engine[0].u_engine.u_merge_unit.port_a_label[7]$_DFF_PP0_/Q
        to g_engine[0].u_engine.u_closure_scan.port_b_label[7]$_DFF_PP0_/D; 29 of 23270 endpoints miss, by 1.735 ns in all
  PASS  constrained  26 of 26 items passed, 1614 s
  OPEN  goals        0 of 1 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row siderite_mser:record: remove the row
  SIGNOFF FAIL siderite_mser (not signed off): 26 passed; failed: record; open: slack, goals

Every other check passed again (bench, coverage, mutants, gatesim, equiv, rtl,
crossings, DRC, LVS, antenna, routing, IR, power, clocks, electrical). The
record row was then removed from ``signoff/pending``, so the only open items
of this run are slack (-0.252 ns) and the scene goal. Hold was +0.059 ns and
the workload's power 112.8 mW.
