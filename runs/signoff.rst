Whole sign-off run
==================

``signoff run signoff/siderite_mser.toml -j 8`` ran once on a clean clone of
commit 0bb3aab (one engine, RTL as of 71b32dd), after ``make gds`` had
rebuilt the layout from synthesis to a routed, filled and merged GDS in about
13 minutes on 8 threads. The run took 39 minutes. The clone had no lock
folder beside it, so ``lock`` read N/A there. The CI clone compares the lock
and passes it.

Verdict: ``SIGNOFF FAIL``, 25 checks passed, 4 failed (slack, constrained,
goals, record), 5 not applicable::

  PASS  bench        16 of 16 items passed, 84 s
  PASS  coverage     3 of 3 items passed, 198 s
  PASS  equiv        6 of 6 items passed, 511 s
  PASS  gatesim      22 of 22 items passed, 1268 s
  PASS  lvs          11 of 11 items passed, 1894 s
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed, 2123 s
  PASS  ir           2 of 2 items passed, 2151 s
  PASS  mutants      2 of 2 items passed, 2335 s
  FAIL  slack        58 of 60 items passed, 792 s
  FAIL  constrained  25 of 26 items passed, 1160 s
  FAIL  goals        0 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 101,107 (82,691 synthesized)
   * - die
     - 2,216.16 x 1,413.72 um, utilization 67.6%
   * - setup slack, func, slow corner
     - -0.567 ns
   * - hold slack, func, fast corner
     - +0.057 ns
   * - setup slack, shift, slow corner
     - +0.754 ns
   * - clock latency and skew (clk, slow)
     - 2.48 ns, 0.26 ns
   * - port skew (clk, slow)
     - 0.106 ns, 0 of 121 port registers over
   * - power on test=workload (typical)
     - 112.7 mW
   * - static IR drop
     - 0.366% VDD (4.39 mV), 0.344% VSS, limit 1.6%
   * - router violations, DRC, LVS
     - 0, pass (590 KLayout rules, extra rules off), pass
   * - coverage
     - 98.2% of lines, 94.5% of branches
   * - mutants
     - 27 of 30, and 16 of 20 in control
   * - scene rate
     - 814 pixels per kilocycle (goal 980)

Failures
--------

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

Own checks
----------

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
----------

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
