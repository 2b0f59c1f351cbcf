Scan, reset and BIST checks
===========================

Three checks of the project's own cover what the sign-off command does not
measure: shifting through every scan chain of the stitched netlist, known
control outputs after reset, and memory BIST on a layout netlist. Each runs a
bench in the simulator (see ``tools/``) from a make target, and passes only
when the simulator exits with 0 and the bench's last line is its pass line. A
missing netlist, chain file or source, or a simulator that fails to start,
fails the target.

.. list-table::
   :header-rows: 1

   * - Target
     - Design under test
     - Bench
     - Passes when
   * - ``make scan-check``
     - netlist of ``CHECK_STAGE`` (``detail`` unless given), with
       ``test_mode`` and ``scan_en`` high and both functional resets high
     - ``tests/unit/checks/scan_shift_tb.sv``
     - every register of every chain holds its expected bit after each
       pattern, and ``scan_out`` matches from the chain's length on
   * - ``make reset-check``
     - RTL, four states, from X
     - ``tests/unit/checks/reset_check_tb.sv``
     - ``pix_tready``, ``out_tvalid``, ``out_tlast``, ``ring_dout`` and
       ``tdo`` are never unknown from the assertion of the resets to 400
       ``clk`` cycles after ``rst_n`` rises
   * - ``make bist-gates``
     - netlist of ``CHECK_STAGE`` with the kit's cell models and the
       testbench's SRAM models, from X
     - the testbench's ``+test=tap`` run
     - the run ends in ``BENCH PASS`` after reporting a BIST status, with
       every macro having taken March C- in order

The scan check reads each chain's clock, ports, length and register order
from ``scan_chains.json`` of the stage, or of ``stitch`` where the stage has
none. It fails when the netlist holds a flop with a connected scan input that
no chain lists. The bench shifts eleven patterns and a flush through each
chain. In pattern *p* the register at position *k* (0 next to ``scan_in``)
receives bit *p* of *k* + 1, and the eleventh pattern inverts bit 0, so every
register carries a code of its own and sees both values. After each pattern
every register's Q is read by its instance name from the chain file, so a
register in another place than the file says fails even though the chain
still shifts. The 15 ``clk`` chains shift with ``ring_clk`` held still, and
then chain 15 shifts on ``ring_clk`` with ``clk`` held still, so a register on
the wrong clock fails too. Cells run without their timing and shift at 20 MHz.

The reset bench starts all three clocks at their nominal periods, asserts
``rst_n``, ``ring_rst_n`` and ``trst_n`` together before the first clock edge,
and releases ``ring_rst_n`` and ``trst_n`` after four ``ring_clk`` periods and
``rst_n`` three ``ring_clk`` periods later. The outputs are sampled on every
falling edge of ``clk`` and ``ring_clk`` and 1 ns after each edge of ``tck``.
The resets fall before the first edge because the RTL's assertions judge the
node table's registers whenever ``rst_n`` is high, which fails on registers
that no reset has reached.

``BIST_CORRUPT_WORD=N`` runs the BIST target on a copy of the single-port SRAM
core model (``BIST_CORRUPT_MODEL`` names another) whose writes to word N come
back with bit 0 inverted. ``BIST_RUN`` can also take the testbench's
``+sram_fault``, which plants stuck-at and coupling faults in chosen macros
and expects BIST to fail on their engines alone.

Results
-------

``make checks CHECK_STAGE=final`` ran on the routed netlist of layout run
route-9 (``build/layout/final/siderite_mser.v``, RTL 5a6b94d, commit
f50b11c), with the reset check on the same commit's RTL, and passed:
``scan-check: 16 chains, 12340 registers``, chains 0 to 14 on ``clk`` with 805
or 806 registers and 9,672 shift cycles, chain 15 on ``ring_clk`` with 257;
``reset-check: pass``; ``26961 ns: BIST status 11 after 45 reads``,
``bist-gates: pass``. Since commit d523aa3 the reset check runs without the
SRAM models' timing checks, as the netlist checks do, because in the
zero-delay RTL they reported holds of one instant after the pass line. A TAP
whose ``tdo`` resets to X still failed it (``45 unknown control outputs after
reset``, ``RESET FAIL``).

``make current-density`` on the third sign-off run's current files matched
every one of 608,454 VDD and 585,219 VSS segments outside the macros, at 1.25
times the workload's power: worst VDD Metal1 0.481 mA/um (48.1% of the limit),
VSS Metal1 37.9%, every via 11.6% or less. ``make floorplan-check`` passed
(chains balanced, 15 of 805 or 806 registers on ``clk`` and one of 257 on
``ring_clk``, 12,340 registers each in one chain).

The figures below are from the first runs of these checks.

The runs used the placed netlist ``build/layout/detail/siderite_mser.v``
(SHA-256 ``601bf9463bb6...``) and the chain file
``build/layout/stitch/scan_chains.json`` (``5ca2efbfde5d...``) of the
one-engine layout, and the RTL at commit 225ff0b.

.. list-table::
   :header-rows: 1

   * - Target
     - Result lines
     - Wall time
   * - ``scan-check``
     - ``scan-check: 16 chains, 11459 registers``, chains 0 to 14 on ``clk``
       with 746 or 747 registers and 8,964 shift cycles, ``chain 15 on
       ring_clk: 257 registers, 11 planes shifted in 3084 cycles``,
       ``scan-check: pass``
     - 24 s
   * - ``reset-check``
     - ``control outputs known for 400 clk cycles after reset``,
       ``reset-check: pass``
     - under 1 s
   * - ``bist-gates``
     - ``26961 ns: BIST status 11 after 45 reads``, ``engine 0: pix_tready
       low for 2572 cycles of BIST``, ``BENCH PASS``
     - 7 s

The scan and BIST checks also passed on the clock-tree netlist
(``CHECK_STAGE=cts``) of the same layout run, and again on the next placed
netlist (``c4ef93a95b0e...``) with the testbench of commit 9dd187b, whose TAP
run ends with ``test_mode`` high. The corrupted word still failed there.

Each check was made to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Target
     - Result
   * - copy of the chain file with registers 100 and 400 of chain 3 exchanged
     - ``scan-check``
     - ``chain 3: register 100 holds 0 after plane 2, expected 1`` and the
       same for register 400, in 6 of the 11 patterns
   * - copy of the netlist with registers 10 and 11 of chain 5 exchanged in
       the chain's wiring
     - ``scan-check``
     - ``chain 5: register 10 holds 0 after plane 0, expected 1``
   * - copy of the chain file that puts chain 15 on ``clk``
     - ``scan-check``
     - ``chain 15: scan_out x after 257 shifts, expected 1``, since its
       registers hold while ``ring_clk`` is still
   * - copy of the chain file without the last register of chain 2
     - ``scan-check``
     - ``11459 flops ... have a scan input, the chains list 11458``
   * - ``CHECK_STAGE=final``, which has no netlist yet
     - ``scan-check``
     - ``build/layout/final/siderite_mser.v is missing``
   * - copy of ``output_stream.sv`` without the reset of ``out_tvalid``
     - ``reset-check``
     - ``2.0 ns, reset asserted: out_tvalid is unknown``, 76 unknown samples,
       ``RESET FAIL``
   * - ``SIM=false``
     - ``reset-check``
     - ``reset-check: failed (exit 1)``
   * - word 17 of the single-port SRAM model corrupted
     - ``bist-gates``
     - ``26961 ns: BIST status 01 after 45 reads``, ``BENCH FAIL TAP: BIST
       status 01, every engine must be done and pass``
   * - word 200 of the two-port SRAM model corrupted
     - ``bist-gates``
     - the same status and failure

Not checked
-----------

The routed netlist was not simulated, because routing of the one-engine
layout has not completed. ``build/layout/route`` holds a netlist of an earlier
four-engine layout, which cannot run against the one-engine testbench. BIST
status has one pass bit per engine, so the check shows that a fault in any of
the five macros fails the engine, not which macro failed. The scan check runs
without cell timing, so shift timing and hold are left to the shift mode's
timing analysis, and the capture cycle with ``scan_en`` low is not simulated.
The reset check covers the listed control outputs only, not ``out_tdata`` or
``scan_out``.
