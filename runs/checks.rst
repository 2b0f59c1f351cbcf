Own checks at both levels
=========================

siderite-mser is built in two levels. The engine (``mser_engine``, five SRAM
macros) is hardened once, and the top (``siderite_mser``) places it four
times as ``g_engine[0..3].u_engine`` with the configuration ring and crossing,
the TAP, the reset synchronizers and the repeaters. The sign-off command
judges each level on its own, and times the top with the engine's Liberty
view. The project's own checks cover what it does not measure: the flat
timing of both levels together, scan shift through every chain of the full
netlist, known control outputs after reset, memory BIST on the layout
netlists, the floorplan and scan targets of each level, the supply
current density, and an estimate of the top's drop with the engines taken
apart.

The checks are make targets in ``scripts/checks.mk``. ``TOP`` chooses the
level (``siderite_mser`` unless given), and each check reads the layouts
below ``LAYOUT_ROOT`` (``build`` unless given), one folder a level as the
layout writes them (``LEVEL/layout/STAGE``). A layout built elsewhere is
checked in place, for example::

    make flat-timing LAYOUT_ROOT=/path/to/build

Every check fails when one of its inputs is missing or its tool fails to
start, and only a pass line counts as a pass.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Reads
     - Passes when
   * - ``make flat-timing``
     - top with its engines
     - final netlists and SPEF files of both levels, the top's constraints
     - no negative setup or hold slack in any mode at either corner
   * - ``make scan-check``
     - either
     - netlists of ``CHECK_STAGE`` (the engine's in every instance at the
       top) and the chain files
     - every register of every chain holds its expected bit after each
       pattern, and ``scan_out`` matches from the chain's length on
   * - ``make reset-check``
     - top RTL with four engines
     - RTL in four states, from X
     - ``pix_tready``, ``out_tvalid``, ``out_tlast``, ``ring_dout`` and
       ``tdo`` are never unknown from the assertion of the resets to 400
       ``clk`` cycles after ``rst_n`` rises
   * - ``make bist-gates``
     - either
     - netlists of ``CHECK_STAGE`` with the kit's cell models and the
       testbench's SRAM models, from X; the engine runs inside the top's RTL
     - the testbench's ``+test=tap`` run ends in ``BENCH PASS`` after a BIST
       status, with every macro having taken March C- in order
   * - ``make floorplan-check``
     - either
     - the level's placed DEF, chain file and settings in
       ``flow/LEVEL/config``
     - every floorplan and scan target of the level holds
   * - ``make current-density``
     - either
     - a sign-off run's ``ir/NET.current.csv`` and the level's final DEF
     - every supply wire and via stays under 70% of the technology LEF's
       ``DCCURRENTDENSITY`` at 1.25 times the run's current

``make checks`` runs the scan, reset and BIST checks, and flat timing too at
the top when ``CHECK_STAGE=final``.

.. list-table:: Variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``LAYOUT_ROOT``
     - ``build``
     - folder of both levels' layouts and sign-off runs
   * - ``CHECK_STAGE``
     - ``detail``
     - stage whose netlists the scan and BIST checks read
   * - ``CHECK_NETLISTS``
     - the level's netlist, then the engine's at the top
     - netlists for the scan and BIST checks
   * - ``CHECK_CHAINS``, ``ENGINE_CHAINS``
     - ``scan_chains.json`` of the stage, else of ``stitch``
     - chain files of the level and of the engine
   * - ``FLAT_TOP_DIR``, ``FLAT_ENGINE_DIR``
     - ``final`` of each level
     - folders of the netlist and SPEF that flat timing reads
   * - ``FLAT_SDC_DIR``
     - ``constraints/siderite_mser``
     - the top's constraints of every mode
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift bist``, ``slow fast``
     - modes and corners that flat timing times
   * - ``CURRENT_DENSITY_RUN``
     - ``signoff/LEVEL``
     - sign-off run whose ``ir`` folder holds the grid currents
   * - ``CURRENT_DENSITY_IR``, ``CURRENT_DENSITY_DEF``
     - the run's ``ir``, the level's final DEF
     - grid currents and DEF, such as those of the placement stage
   * - ``RESET_CHECK_SOURCES``
     - the RTL files
     - sources of the reset check
   * - ``BIST_CORRUPT_WORD``, ``BIST_CORRUPT_MODEL``
     - none, the single-port SRAM model
     - a word whose writes come back with bit 0 inverted

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the layout program, one session for each
mode (``func``, ``shift``, ``bist``) and corner (slow, then fast). It reads
the engine's final netlist and the top's, links the top with the hierarchy
kept, and reads the top's SPEF and then the engine's below each of the four
instances (``read_spef -path``). Both files hold the raw extraction and are
read with the corner's capacitance scale, 1.12 at the slow corner and 0.88 at
the fast one, as sign-off reads them. The top's constraints of the mode follow
with every clock propagated, and port delays count from the registers' mean
arrival as at sign-off. The engine's own views are not read.

The script reads copies of the top's netlist and SPEF in which the engine
instances are named ``g_engine_N.u_engine``, because the timer finds no
instance below a bracketed name when the hierarchy is kept, so the reports
name them that way. In the same copy of the SPEF, nets that the netlist
writes under a new name because they bear a port's name without reaching the
port (``net_out_tdata_0_`` and the like, 146 nets on an earlier top layout
and none on the one below) take that new name, since otherwise their
parasitics would land on the port's net.

The top's BIST constraints leave the engines' BIST enable free, because the
engine's views are timed in the functional mode. Flat timing holds the Q pins
of the engines' ``u_engine_bist.bist_enable`` registers at 1 in the BIST mode
and at 0 in the functional mode, and leaves them free in shift, as the
engine's own shift constraints do.

Each session prints the worst and total negative slack of setup and hold,
writes the worst path of each side in full and the 20 worst endpoints to
``MODE_CORNER.paths.txt``, and gives the mean ``clk`` arrival (midway between
early and late) at the top's flip-flops and at the engines' flip-flops. Any
negative slack fails the target.

Scan shift
----------

The engine has three chains on ``scan_in[2:0]`` and ``scan_out[2:0]``. At the
top, chain ``k`` of engine ``n`` is the top's chain ``3n + k``, which the RTL
connects through the engine's ports, so the check takes the engine's chain
file once for each instance, below ``g_engine[n].u_engine``. The top's own
chain file lists chains 12 to 14 (its ``clk`` registers) and 15 (its
``ring_clk`` registers). The check fails when the netlists hold a flop with a
connected scan input that no chain lists, counting the engine's flops once
for each instance.

The bench shifts a code and a flush through each chain. In pattern *p* the
register at position *k* (0 next to ``scan_in``) receives bit *p* of
*k* + 1, and a last pattern inverts bit 0, so every register carries a code of
its own and sees both values. After each pattern every register's Q is read
by its instance name from the chain file, so a register in another place than
the file says fails even though the chain still shifts. The ``clk`` chains
shift with ``ring_clk`` held still, and then chain 15 shifts on ``ring_clk``
with ``clk`` held still. Cells run without their timing and shift at 20 MHz.
With ``TOP=mser_engine`` the bench instantiates the engine alone and shifts
its three chains.

Reset and BIST
--------------

The reset bench starts all three clocks at their nominal periods, asserts
``rst_n``, ``ring_rst_n`` and ``trst_n`` together before the first clock edge,
and releases ``ring_rst_n`` and ``trst_n`` after four ``ring_clk`` periods and
``rst_n`` three ``ring_clk`` periods later. The outputs are sampled on every
falling edge of ``clk`` and ``ring_clk`` and 1 ns after each edge of ``tck``.
It runs without the SRAM models' timing checks, as the netlist checks do,
because in the zero-delay RTL they report holds of one instant.

The BIST check runs the testbench's TAP run on the top's netlist with the
engine's netlist in all four instances, 20 macros in all. With
``TOP=mser_engine`` the engine's netlist runs inside the top's RTL, as in the
engine's sign-off.

``BIST_CORRUPT_WORD=N`` runs the BIST target on a copy of the single-port SRAM
core model (``BIST_CORRUPT_MODEL`` names another) whose writes to word N come
back with bit 0 inverted. ``BIST_RUN`` can also take the testbench's
``+sram_fault``, which plants stuck-at and coupling faults in chosen macros
and expects BIST to fail on their engines alone.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py --level LEVEL`` holds the placed DEF and the
level's settings to the targets below, which it keeps for each level.

.. list-table::
   :header-rows: 1

   * - Item
     - Engine
     - Top
   * - Outline
     - die at most 3.30 mm2, within 5% of 2,330 x 1,400 um, 62% starting
       utilization
     - die 1.6:1 within 0.02, at most 15.5 mm2
   * - Blocks
     - line buffer R90 on the west edge with its pins east, node banks 0 and
       1 R0 on the north edge, node bank 2 and the run store MX on the south
       edge, keep-outs clear, hold strips along every pin edge
     - engines two by two (0 north-west R0, 1 north-east R0, 2 south-west MX,
       3 south-east MX), channels at least 150 um, keep-outs clear
   * - Pins
     - pixel pins on the west edge south of the line buffer, output pins on
       the east edge just north of the run store, the configuration, BIST,
       scan, reset and clock cluster on the south edge between node bank 2
       and the run store
     - pixel pins west, output pins east, ``clk`` and ``rst_n`` west between
       the engine rows, ring and test ports south in the vertical channel
   * - Layers
     - no signal above Metal5, nothing on TopMetal1
     - no signal above Metal5, nothing on TopMetal2
   * - Supply
     - no taps of its own, fed where the top's straps cross its Metal5 pins
     - five taps a rail on TopMetal1 on the north edge at x = (2k + 1) W / 20,
       as ``supply_taps.csv`` lists them, TopMetal1 straps 35% a rail within
       2%
   * - Chains
     - 3 at the ports, on ``clk``
     - 16 at the ports, 12 through the engines, 3 on ``clk`` and 1 on
       ``ring_clk`` of the top's own

At both levels each chain of the level's own must run from its ``scan_in``
through scan flops to its ``scan_out`` on one clock, with ``scan_en`` on every
flop, and must not end on the first stage of a synchronizer. Chains of one
clock are balanced within two registers, and every register but the excluded
ones (the TAP's) is in exactly one chain. At the top the DEF must also carry
``scan_in[3n + k]`` to pin ``scan_in[k]`` of engine ``n`` and its
``scan_out[k]`` back to ``scan_out[3n + k]``, through buffers only.

Current density
---------------

``scripts/current_density.py`` takes the grid currents of each supply net,
scales them by 1.25 and divides each wire segment's current by the width of
the supply wire that holds it, and each via branch's by the cuts of the via
array that it meets (the branches of one array summed). Segments inside a
block (the SRAM macros in the engine, the engines at the top) are left to that
block's own run. A segment outside the blocks that matches no supply wire or
via of the DEF fails the check.

At the engine the grid has Metal1 rails, vertical Metal4 straps and
horizontal Metal5 straps with via stacks from Metal1 to Metal4 and Via4
arrays. At the top it has TopMetal1 straps and the collectors and taps of the
north supply band, Metal5 bridges and a Metal5 bar with TopVia1 arrays, and the
channel rows' Metal1 rails with stacked vias up to TopMetal1.

Current density and drop on the whole runs' currents
----------------------------------------------------

``make signoff`` runs ``make current-density`` after each level's whole run,
on the grid currents that the run's drop check wrote (``ir/NET.current.csv``),
at 1.25 times the workload's power: the testbench's workload run (all four
engines on the high-texture 1,024 x 48 frame), functional mode, typical
corner (1.2 V, 25 C). The engine's run takes its own power from the engine's
final netlist in that run; the top's counts each engine with the power of
the engine's whole run and its own cells from its final netlist. Each value
is the worst segment of its layer or via against the technology LEF's
DCCURRENTDENSITY, where the bar is 70%.

.. list-table::
   :header-rows: 1

   * - Level, net, run
     - Worst segments (share of the LEF limit)
     - Result
   * - engine, VDD, clean-clone run 2
     - Metal1 18.0%, Via1 to Via3 3.5%, Metal4 2.3%, Via4 2.1%, Metal5 1.5%
     - pass
   * - engine, VSS, clean-clone run 2
     - Metal1 18.9% at (2089.2, 775.1), Metal4 3.8%, Via1 to Via3 3.5%,
       Via4 2.8%, Metal5 2.0%
     - pass
   * - top, VDD, clean-clone run 2 (band of commit 05151df)
     - TopVia1 254.0% (3.556 mA a cut at (1213.1, 3010.5), by the supply
       band), Metal1 228.5% (2.285 mA/um at (4004.1, 1545.7), a rail of the
       horizontal channel), Metal5 71.1%, TopMetal1 64.7%, Via1 to Via4
       12.7%; 615 segments over 70%
     - fail
   * - top, VSS, clean-clone run 2
     - Metal1 16.5%, TopVia1 8.3%, TopMetal1 5.1%, Via1 to Via4 2.2%, Metal5
       0.6%
     - pass
   * - top, VDD, top run 3 (layout top-7)
     - TopVia1 42.5% (0.595 mA a cut at (4154.8, 3004.6), a VDD bridge's
       strap end by the tap at 4,164 um), Metal1 27.0%, Metal5 26.5%,
       TopMetal1 15.2%, Via1 to Via4 2.9%
     - pass
   * - top, VSS, top run 3 (layout top-7)
     - TopVia1 22.1%, TopMetal1 17.8% (the neck of the last tap), Metal1
       14.5%, Metal5 3.6%, Via1 to Via4 2.2%
     - pass

The failure of clean-clone run 2 had two causes, both now mended:

* The top's drop analysis takes a block's supply pin as a set of
  rectangles, all joined to one node, and draws the block's current at the
  middle of each rectangle. The engine's abstract gave each Metal5 supply
  strap as one rectangle 2,326 um long, so each engine drew its current at
  the middle of its straps, and the straps carried it lengthwise: the VSS
  currents of run 2 converge on x = 1,207 um inside engine 2, 0.77 mA on
  each side of every strap. The engine's abstract now gives each strap as
  one rectangle a crossing of the top's straps of its rail, centred on it
  (commit 18347ad, ``flow/views.tcl``), the points that also feed the
  engine's own analysis. With that abstract alone, the drop analysis of run
  2's layout, re-run by hand, gave 1.16% (VDD) and 1.41% (VSS).
* The rest lay in the supply band. Each VSS tap fed an 8 um pad that spread
  its current sideways (55 mA in one 10 um piece of it) to Metal5 fingers,
  and each VDD strap reached the outer collector through 4 and 8 cuts of a
  sparse TopVia1 array in series. The band now has 24 and 22 um collectors,
  VSS taps through breaks in the outer collector, a Metal5 bar under it, and
  26 um VDD bridges with 132 cuts each (commit 4e2117f; specification,
  Supply grid). Top run 3 reads 0.432% (VDD, 5.19 mV in the horizontal channel at (3902.9,
  1462.9)) and 0.266% (VSS, 3.19 mV at (1528.2, 1466.3)) against 0.9%.

The mismatch that run 2's record noted between the check's VSS figure
(3.04%) and the analysis' own VSS files (0.085%) was a misreading: the VSS log
and voltage file of run 2 give 3.04% as the check does, and the 0.085% came
from an earlier run's files in another build folder.

``make drop-map`` draws the drop of each supply net from the run's
``ir/NET.voltage.csv`` in tiles of 20 um, each tile at the worst drop of its
cell terminals. The top's VDD map of run 8 (layout top-8, 615.5 mW) is
``runs/drop_map_top_vdd.png``: the engines show as one terminal
each, and the channel rows' cells as bands; the horizontal channel drops
the most, up to 5.81 mV at (3818.4, 1462.9). Top run 3 read 5.19 mV on
top-7. The script fails on a file that is not
a voltage file (seen on ``VDD.current.csv``).

Drop with the engines taken apart
---------------------------------

The sign-off's drop analysis joins all rectangles of an engine's supply pin
in one node, so at the top an engine conducts sideways without loss, and the
drop along the top's straps over an engine, and much of the collectors'
sideways drop, does not show. Neither level's run measures that part: the
engine's run feeds every crossing at one potential. ``make drop-estimate``
(``scripts/drop_engine_sinks.tcl``, run by the layout tool's drop analysis)
takes each engine apart into its Metal5 supply straps, kept as wires, and a
current sink at each crossing with the engine's power shared out evenly;
nothing joins the sinks inside the engine, and the engine's Metal4 straps and
Metal1 rails, which would help, are left out. The sources are the ten tap
pins. Each sink hangs under a one-site filler with a via stack of 4-cut vias,
which adds about 0.45 mV of its own at each sink. It reads the top's cells'
power from a whole run's ``power/instances.tsv`` and the engines' from its
``macro_power_mw``, and stops on an unread line of the instances file (seen
on a file whose line had three fields).

.. list-table::
   :header-rows: 1

   * - Layout, power
     - VDD
     - VSS
   * - top-7, top run 3 (537 mW)
     - 1.359% (16.30 mV at (4843.0, 128.8), the south-east corner)
     - 1.440% (17.28 mV at (90.0, 94.8), the south-west corner)
   * - top-8, run 8 (615.5 mW)
     - 1.557% (18.68 mV at (4874.0, 151.5), the south-east corner)
     - 1.758% (21.10 mV at (59.8, 117.5), the south-west corner)

The worst drop lies at the ends of the tap row, where a rail's nearest tap is
735 um in from the die's edge (VDD at the east end, VSS at the west), and
most of it in the collectors' sideways drop and the straps' own drop down
the die. On top-7 the estimate exceeded the top's 0.9% share, and with the
engines' own 0.07% the sums stayed under the block's 1.6%. On top-8, with
the wider outline and 615.5 mW, it exceeds the top's share by more, and with
the engines' own 0.113% (VDD) and 0.089% (VSS) the sums, 1.67% and 1.85%,
exceed the block's 1.6%. The estimate leaves out the engines' Metal4 straps
and Metal1 rails, which carry current between the sinks, so it reads high;
the sign-off's analysis, which joins each engine in one node, reads low. The
real drop lies between the two and was not measured. A taller band or lower
metal under the collectors would cut it; neither was built. This is listed
among the weaknesses in the README.

Results on the layouts of runs engine-7 and top-8
-------------------------------------------------

Release 1.2 (run 8 in ``runs/signoff.rst``): the layouts built on commit
392c18d, after both whole sign-off runs. ``make checks TOP=siderite_mser
CHECK_STAGE=final`` ran scan-check and reset-check, and stopped at
bist-gates: the bench passed, but the check looked for the words ``BIST
status``, which the ``tap`` run's new status lines (``BIST <when>: status
...``) no longer hold. The check now reads those lines (commit after
392c18d; it fails on a log without one and on one ending ``BENCH FAIL``),
and bist-gates and flat-timing then ran on the same layouts. The
current-density and floorplan checks of both levels ran as in
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``, func and bist, slow
     - setup WNS +0.104 ns (engine 0's node bank 2 ``A_DOUT[6]`` to its read
       register), hold +0.214 ns
   * - ``flat-timing``, shift, slow
     - setup WNS +0.225 ns, ``rst_n`` to engine 1's
       ``u_node_table.stage_b[17]`` reset pin
   * - ``flat-timing``, fast, every mode
     - hold WNS +0.034 ns (engine 0's ``pix_tready`` register to its port),
       setup +1.235 ns (func, bist) and +3.763 ns (shift)
   * - clock means
     - ``clk`` at the top's 484 registers 3.175 ns and at the engines'
       49,592 3.149 ns (-0.026 ns) at the slow corner, 1.410 ns and
       1.405 ns (-0.006 ns) at the fast corner
   * - ``scan-check``
     - 16 chains, 51,088 registers; chains 0 to 11 of 4,132 or 4,133
       registers in 61,995 shift cycles, 12 to 14 of 160, chain 15 of 1,016
       on ``ring_clk`` in 15,240 cycles, pass
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``, pass
   * - ``bist-gates``
     - five BIST runs of the ``tap`` run read out, each ``status 11111111
       after 25 reads``, ``BENCH PASS``, pass
   * - ``floorplan-check``
     - engine 26 and top 24 checks pass; top taps VDD at 247, 1233, 2220,
       3206 and 4192 um, VSS at 740, 1726, 2713, 3699 and 4686 um;
       TopMetal1 straps 35.1% (VDD) and 34.9% (VSS)
   * - ``current-density``
     - engine 22.6% of the LEF limit at worst (VDD Metal1), top 47.5% (VDD
       TopVia1) and 23.4% (VSS TopVia1), at 1.25 times the runs' current
   * - ``drop-estimate``
     - 1.557% (VDD) and 1.758% (VSS) (Drop with the engines taken apart)

Every own check passes on these layouts; the drop estimate judges nothing.

Results on the layouts of runs engine-6 and top-7
-------------------------------------------------

``make checks TOP=siderite_mser CHECK_STAGE=final`` on the final layouts of
run engine-6 and of top-7 (``runs.csv``; the top rebuilt with the new supply
band and the engine's split supply pins, commit 4e2117f), beside the
engine's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``, func and bist, slow
     - setup WNS +0.061 ns (engine 3's ``node_y[1]`` to ``child_match[248]``),
       hold +0.197 ns
   * - ``flat-timing``, shift, slow
     - setup WNS +0.440 ns, ``rst_n`` to engine 1's
       ``u_closure_scan.ready[171]`` reset pin (+0.200 ns on top-6)
   * - ``flat-timing``, fast, every mode
     - hold WNS +0.059 ns (engine 0's node table into node bank 0), setup
       +1.201 ns (func, bist) and +3.881 ns (shift)
   * - clock means
     - ``clk`` at the top's 482 registers 3.233 ns and at the engines'
       49,364 3.204 ns (-0.029 ns) at the slow corner, 1.431 ns and
       1.433 ns (+0.002 ns) at the fast corner
   * - ``scan-check``
     - 16 chains, 50,858 registers; chains 0 to 11 of 4,113 or 4,114
       registers in 61,710 shift cycles, 12 to 14 of 159 or 160, chain 15 of
       1,016 on ``ring_clk`` in 15,240 cycles, pass
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``, pass
   * - ``bist-gates``
     - ``30311 ns: BIST status 11111111 after 25 reads``, pass
   * - ``floorplan-check``, top
     - 25 checks pass; taps VDD at 245, 1225, 2205, 3184 and 4164 um, VSS at
       735, 1715, 2694, 3674 and 4654 um; TopMetal1 straps 35.0% a rail

Every own check passes on these layouts.

``make signoff`` on a clean clone of commit 645e045 (release 1.0,
clean-clone run 4 in ``runs/signoff.rst``) rebuilt these layouts. It then
ran the checks above and the current-density and floorplan checks of both
levels on them. Every check passed with the same figures. The current
density at 1.25 times peak was 18.9% of the LEF limit at worst in the engine
(VSS Metal1) and 42.5% at the top (VDD TopVia1).

``make signoff`` on a clean clone of commit eef011c (release 1.1,
clean-clone run 5 in ``runs/signoff.rst``) rebuilt the same layouts and ran
the same checks on them. Every check passed with the same figures: flat
timing +0.061 ns setup and +0.059 ns hold in func and bist, +0.197 ns hold
and +0.440 ns setup in shift, register means -0.029 ns (slow) and +0.002 ns
(fast); scan shift through 16 chains of 50,858 registers; BIST status
``11111111`` after 25 reads; current density 18.9% (engine, VSS Metal1) and
42.5% (top, VDD TopVia1). The worst paths are in ``runs/final_paths.txt``.

Results on the layouts of runs engine-6 and top-6
-------------------------------------------------

``make checks TOP=siderite_mser CHECK_STAGE=final`` on the final layouts of
runs engine-6 and top-6 (``runs.csv``; both rebuilt from commit c7f5ac8 on a
new machine, with the same slack as first recorded), 5 minutes beside the
engine's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``, func and bist, slow
     - setup WNS +0.061 ns (engine 1's ``node_y[1]`` to ``child_match[248]``),
       hold +0.197 ns
   * - ``flat-timing``, shift, slow
     - setup WNS +0.200 ns, ``rst_n`` to engine 3's
       ``u_closure_scan.ready[171]`` reset pin (-0.388 ns on top-5)
   * - ``flat-timing``, fast, every mode
     - hold WNS +0.059 ns (engine 1's node table into node bank 0), setup
       +1.193 ns (func, bist) and +3.781 ns (shift)
   * - clock means
     - ``clk`` at the top's 482 registers 3.236 ns and at the engines'
       49,364 3.210 ns (-0.026 ns) at the slow corner, 1.435 ns and
       1.437 ns (+0.003 ns) at the fast corner
   * - ``scan-check``
     - 16 chains, 50,858 registers; chains 0 to 11 of 4,113 or 4,114
       registers in 61,710 shift cycles, 12 to 14 of 159 or 160, chain 15 of
       1,016 on ``ring_clk`` in 15,240 cycles, pass
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``, pass
   * - ``bist-gates``
     - ``30311 ns: BIST status 11111111 after 25 reads``; each of the 20
       macros took one whole March C- in element order, also after
       ``trst_n`` during the run; ``pix_tready`` low for 2,572 cycles of
       BIST on each engine; pass

Every own check passes on these layouts. The shift-mode reset path is closed
by a layout-only bound from ``rst_n`` to the engines' ``rst_n`` pins
(``runs/layout_levels.rst``, top-6).

Results on the layouts of runs engine-6 and top-5
-------------------------------------------------

``make checks TOP=siderite_mser CHECK_STAGE=final`` on the final layouts of
runs engine-6 and top-5 (``runs.csv``, commit 7e9b33e) took 12 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``, func and bist, slow
     - setup WNS +0.061 ns (engine 1's ``node_y[1]`` to ``child_match[248]``),
       hold +0.197 ns
   * - ``flat-timing``, fast
     - hold WNS +0.059 ns (engine 0's node table into node bank 0)
   * - ``flat-timing``, shift, slow
     - setup WNS -0.388 ns, TNS -12.99 ns, FAIL: ``rst_n`` to engine 3's
       ``u_closure_scan.ready[171]`` reset pin against the 6.25 ns bound
   * - clock means
     - ``clk`` at the top's 482 registers 3.196 ns and at the engines'
       49,364 3.204 ns (+0.008 ns) at the slow corner, 1.406 ns and 1.432 ns
       (+0.027 ns) at the fast corner
   * - ``scan-check``
     - 16 chains, chains 0 to 11 of 4,113 or 4,114 registers in 61,710 shift
       cycles, 12 to 14 of 159 or 160, chain 15 of 1,016 on ``ring_clk``,
       pass
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``, pass
   * - ``bist-gates``
     - ``30311 ns: BIST status 11111111 after 25 reads``, pass

The delay line now allows for the engines' clock pin load that the first
flat timing showed (+0.221 ns and +0.110 ns between the means, below), and
the means agree within 0.03 ns. The shift-mode miss is the path that the
first flat timing found at -0.546 ns; the top's reset bound in shift mode is
the locked 6.25 ns of every set_max_delay, so the path stays listed in
``signoff/pending``. Its engine part, the reset tree from ``rst_n`` to
12,341 reset pins, takes about 3.8 ns because the engine's functional budget
for ``rst_n`` (1.5 ns of input delay) leaves it 4.56 ns; a tighter engine
budget would shorten it at the cost of a new engine layout, which was not run.

Results of the first layouts
----------------------------

The final and placed layouts of both levels were copied from the layout cache
as they stood together (the top built on the engine's views of that engine
layout) and checked as ``LAYOUT_ROOT=build/snap``, with layout threads at 4
(``PNR_THREADS=4``).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12)
   * - ``mser_engine/layout/final/mser_engine.v``
     - ``fab4c3b7d0fc``
   * - ``mser_engine/layout/final/mser_engine.spef``
     - ``b96a564959b5``
   * - ``mser_engine/layout/final/mser_engine.def``
     - ``485be288b301``
   * - ``mser_engine/layout/stitch/scan_chains.json``
     - ``21f9aa9d5e60``
   * - ``mser_engine/layout/views/mser_engine.lef``
     - ``64d36df33728``
   * - ``siderite_mser/layout/final/siderite_mser.v``
     - ``f4842d65376e``
   * - ``siderite_mser/layout/final/siderite_mser.spef``
     - ``8f50de56a9ac``
   * - ``siderite_mser/layout/final/siderite_mser.def``
     - ``0403deaf449c``
   * - ``siderite_mser/layout/detail/siderite_mser.def``
     - ``ce299f4a0f0b``
   * - ``siderite_mser/layout/stitch/scan_chains.json``
     - ``00c6f8a2c9e0``

Flat timing fails. The functional and BIST modes miss setup at the slow
corner by 6 ps on one path inside engine 1, which the engine's own final
timing shows as well (setup WNS -0.006 ns). The shift mode misses by 0.546 ns
at the slow corner: with ``test_mode`` high, ``rst_n`` runs from its port
through the top's bypass multiplexer and repeaters (2.8 ns) and an engine's
reset tree (3.8 ns) to a recovery check, against the top's 6.25 ns bound on
paths from ``rst_n``. The engine's shift constraints give ``rst_n`` 20 ns of
input delay in a 50 ns period, so the two levels' budgets for this path do not
meet. Hold passes in every mode at both corners.

.. list-table:: Flat timing, worst and total negative slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst setup path
   * - func
     - slow
     - -0.006
     - -0.027
     - 0.173
     - ``queued_alias_from[1]`` to ``child_match[243]`` in engine 1
   * - shift
     - slow
     - -0.546
     - -88.074
     - 0.173
     - ``rst_n`` to ``u_node_table.decided[86]`` reset in engine 3
   * - bist
     - slow
     - -0.006
     - -0.027
     - 0.173
     - as func
   * - func
     - fast
     - 1.185
     - 0
     - 0.026
     - ``pix_tdata[14]`` into engine 1
   * - shift
     - fast
     - 3.393
     - 0
     - 0.026
     - ``rst_n`` into engine 3
   * - bist
     - fast
     - 1.185
     - 0
     - 0.026
     - as func

The worst hold path at both corners runs from engine 0's ``pix_tready``
register to its port. The mean ``clk`` arrival is 2.898 ns at the top's 482
flip-flops and 3.119 ns at the engines' 49,364 (+0.221 ns) at the slow
corner, and 1.292 ns against 1.402 ns (+0.110 ns) at the fast corner. Each
session read all five parasitics files with every driver annotated but the
512 unused ``B_DOUT`` pins of the engines' two-port macros. The six sessions
took 3 minutes.

.. list-table:: Other checks
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check TOP=mser_engine``
     - 26 items pass: die 2,334.24 x 1,402.38 um (3.273 mm2), placed
       utilization 68.0%, every macro in its row with its pins toward the
       logic, 12 pixel, 67 output and 131 cluster pins, 3 chains of 4,113 or
       4,114 registers
   * - ``floorplan-check``
     - 24 items pass: die 4,898.96 x 3,061.85 um (15.000 mm2, 1.600:1),
       channels 150.48 um vertical and 157.09 um horizontal, taps at
       x = 245 to 4,654 um, TopMetal1 35.0% a rail, 12 chains through the
       engines, 1,494 registers of the top's own in chains 12 to 15 and 66 of
       the TAP left out
   * - ``scan-check CHECK_STAGE=final``
     - 16 chains, 50,858 registers: chains 0 to 11 of 4,113 or 4,114 in
       61,710 shift cycles, 12 to 14 of 160 or 159, chain 15 of 1,016 on
       ``ring_clk``, pass (4 min 24 s)
   * - ``bist-gates CHECK_STAGE=final``
     - ``30311 ns: BIST status 11111111 after 25 reads``, each engine's
       ``pix_tready`` low for 2,572 cycles of BIST, pass (14 s)
   * - ``scan-check`` and ``bist-gates``, ``TOP=mser_engine``,
       ``CHECK_STAGE=final``
     - 3 chains of 4,113 or 4,114 registers, pass (1 min); BIST as above in
       the top's RTL, pass
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``, pass
   * - ``current-density TOP=mser_engine`` with the placement stage's grid
       currents on the final DEF
     - 71,852 VDD and 70,644 VSS segments, all matched: worst Via1 to Via3
       46.9% of the limit (VDD), Metal4 34.1%, Via4 22.3%, Metal1 2.9%
   * - ``current-density`` with the placement stage's grid currents on the
       final DEF
     - 286,230 VDD and 286,988 VSS segments, all matched: worst TopVia1 14.8%
       (VSS), Via1 to Via4 11.1%, Metal5 3.8%, TopMetal1 1.7%

On two earlier top layouts the floorplan check failed ``chains stitched``:
chain 13, and then chain 14, began with ``u_reset_sync.stage[1]`` and ended on
``u_reset_sync.stage[0]``, the first stage of the ``clk`` reset synchronizer.
The stitch has since turned such a chain to end by its port, and the layout
above passes.

Each check was made to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - Result
   * - ``func.sdc`` with ``clk`` at 5.5 ns
     - ``make flat-timing FLAT_SDC_DIR=bad FLAT_MODES=func
       FLAT_CORNERS=slow``
     - ``flat timing func slow setup WNS -0.717 ns TNS -1112.566 ns FAIL``
   * - engine folder without the final netlist
     - ``make flat-timing FLAT_ENGINE_DIR=...``
     - ``flat-timing: .../mser_engine.v is missing``
   * - engine chain file with registers 100 and 400 of chain 1 exchanged, on
       the placed netlists
     - ``make scan-check ENGINE_CHAINS=bad.json``
     - ``chain 1: register 100 holds 0 after plane 2, expected 1``, and the
       same for chains 4, 7 and 10, the engine's chain 1 in the other three
       instances
   * - engine chain file of a later engine layout
     - ``make scan-check TOP=mser_engine CHECK_STAGE=final``
     - ``11958 flops in .../mser_engine.v have a scan input, the chains list
       12341``
   * - ``output_stream.sv`` without the reset of ``out_tvalid``
     - ``make reset-check RESET_CHECK_SOURCES=...``
     - ``2.0 ns, reset asserted: out_tvalid is unknown``, 76 unknown samples,
       ``RESET FAIL``
   * - word 200 of the two-port SRAM model corrupted, on the final netlists
     - ``make bist-gates BIST_CORRUPT_WORD=200 BIST_CORRUPT_MODEL=...``
     - ``30311 ns: BIST status 01010101 after 25 reads``, ``BENCH FAIL TAP:
       BIST status 01010101, every engine must be done and pass``; word 17
       of the single-port model gave the same on the placed netlists
   * - top DEF with engine 2 in R0
     - ``check_floorplan.py --level siderite_mser``
     - ``FAIL  engines two by two: ... 2 N at (20.0, 20.0) ...``
   * - engine DEF with node bank 2 in R0
     - ``check_floorplan.py --level mser_engine``
     - ``FAIL  macro u_node_bank2: N at (538.08, 11.34), pins bottom``, and
       its hold strip no longer on the pin edge
   * - the top's grid currents times 20
     - ``make current-density CURRENT_DENSITY_IR=...``
     - ``FAIL  VSS TopVia1: 2.914 mA a cut ... 208.2% of the limit 1.4``,
       ``FAIL: 2 nets fail``
   * - no final DEF yet
     - ``make current-density``
     - ``FAIL  [Errno 2] No such file or directory``

Not checked
-----------

The current density check reads the grid currents of the sign-off
command's static drop analysis; the currents of the macros and, at the top,
inside the engines are left to each block's own run and to the macros'
makers. The placed netlists of an earlier layout run served for the scan
fail-once input, and the floorplan fail-once inputs are copies of earlier
placed DEF files.

BIST status has one done and one pass bit per engine, so the check shows that
a fault in any of the five macros fails the engine, not which macro failed.
The scan check runs without cell timing, so shift timing and hold are left to
the shift mode's timing analysis, and the capture cycle with ``scan_en`` low
is not simulated. The reset check covers the listed control outputs only, not
``out_tdata`` or ``scan_out``.
