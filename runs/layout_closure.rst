Timing closure of the one-engine layout
=======================================

This record belongs to the earlier flat build, in which the block held one
engine and was laid out as one level. Its final layout, route-9, is the one
that the third whole sign-off run passed on commit f50b11c (``signoff.rst``,
One engine, third run). The block is now built in two levels, and the current
layouts and their timing are recorded in ``layout_levels.rst`` and
``signoff.rst``.

The second whole sign-off run missed setup by 0.252 ns at the slow corner,
where the layout's own timing of the same routed database read -0.060 ns. Three
changes to the layout flow and one to the RTL closed the gap. All slacks below
are the flow's own, on extracted wires, at the slow corner for setup and at
the fast corner for hold, unless a row names the sign-off run.

Sign-off's corners in the flow
------------------------------

Sign-off extracts the routed design once and writes three SPEF files that
differ only in ``*C_UNIT``: 1.12 pF at the slow corner, 1 at typical and 0.88
at the fast corner. It also times the cells with the flow platform's copy of
the kit's Liberty. The flow read its extraction at unit scale and the kit's
own Liberty. It now scales the platform's layer capacitances the same way for
every estimate, reads each extraction through a per-corner copy with sign-off's
unit, and takes the platform's Liberty. On the routed layout of the second run:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - flow, before
     - -0.060
     - -0.83
     - +0.059
   * - flow, sign-off's corners
     - -0.252
     - -1.743
     - +0.059
   * - sign-off
     - -0.252
     - -1.735
     - +0.059

The path that sign-off reported ends behind an ``o21ai_1`` that drives 103 fF
with a 1.0 ns slew at the slow corner; the flow had seen 93 fF there and a
path that nearly met, so its repairs had left it alone.

Clock tree
----------

With a 300 um bound between repeaters, the ``clk`` tree had 17 levels, mostly
of one or two loads, and a mean insertion delay of 2.55 ns at the slow corner.
The 5% derates on the unshared part of such a tree cost register paths up to
0.25 ns. Without the bound, and with ``sg13g2_buf_16`` at the root, the tree
finds its own repeater spacing. A macro whose clock pins then lead the
registers' mean by more than 0.1 ns gets a ``sg13g2_buf_2`` in front of them
before hold repair (the line buffer and node bank 2, at -0.162 and -0.159 ns).

Results
-------

The runs of the previous RTL (71b32dd) used 8 threads at normal effort; the
others ran on the RTL of that time (5a6b94d, scene figure 980).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - route-4
     - sign-off's corners, previous RTL
     - -0.039
     - -0.34
     - not kept
   * - route-5
     - and the tree without the repeater bound
     - +0.004
     - 0
     - +0.065
   * - route-6
     - RTL 5a6b94d, normal effort, 8 threads
     - -0.199
     - -3.30
     - +0.082
   * - route-8
     - high effort in every stage, 6 threads
     - +0.010
     - 0
     - +0.077
   * - route-9
     - and the macro clock buffers (final)
     - +0.065
     - 0
     - +0.082

In route-9 the mean ``clk`` insertion delay is 1.66 ns at the slow corner
(0.71 ns fast), the macro clock pins lie from -0.100 to 0 ns of the mean and
the port registers within 0.105 ns. The router left no violation and no
antenna. The layout took 8.6 minutes on 6 threads from the netlist to GDS.

In route-6 the misses were the merge unit's table loops (port B label to
port A label, 12 endpoints, -0.199 ns) and its port A label into the region
filter's compaction registers through the shared port A (23 endpoints,
-0.132 ns). Two RTL trials were not kept:

- A read port of its own for the compaction removed the second group, but the
  routed layout at normal effort read -0.267 ns (TNS -4.71 ns).
- Decoding the labels of ports A and B ahead of the edge into 256 select
  flops each took the placed slack from -0.389 to -0.009 ns on the previous
  RTL, but the select flops spread over the node table and their clock skew
  and derates left -0.423 ns after routing.

High effort (``tools/README.rst``) closed the loops without an RTL change.
The ECO stage on route-9 moved two launching registers to earlier clock
buffers, added one cell and resized four, and routed 19 nets again, taking the
extracted setup slack from -0.163 to +0.065 ns.
