.. ---------------------------------------------------------------------------
.. s9_release.rst : whole sign-off run S9 of release 1.1
.. ---------------------------------------------------------------------------

S9 Whole sign-off of release 1.1
================================

S9 is one ``make signoff`` from a clean checkout of commit ``842a2c0``, the
commit of release 1.1, with an empty build folder. The commit holds change
C5 in the design, the flow fixes found in S6 to S8, and the figures of its
own layout recorded by the record option (S8C on commit ``3e478fd``, whose
flow and sources equal those of ``842a2c0``). It took 97 minutes. The verdict
was SIGNOFF PASS, and every own check passed: the floorplan check on the
placed and routed DEF, decap, spares, region density, scan chains, the scan
flush of all eight chains through the routed netlist, the four-state check,
each failure demonstration, and the read-back of every hand-off view.

The group lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    13 of 13 items passed, 168 s
    PASS  bench        17 of 17 items passed, 191 s
    PASS  grid         11 of 11 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  electrical   19 of 19 items passed, 225 s
    PASS  corners      12 of 12 items passed, 230 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  macros       7 of 7 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 502 s
    PASS  constrained  19 of 19 items passed, 502 s
    PASS  sdc          22 of 22 items passed, 503 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  power        5 of 5 items passed, 738 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 1902 s
    PASS  gatesim      24 of 24 items passed, 2025 s
    PASS  lvs          23 of 23 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 4397 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars (``signoff run signoff/sqm_chip.toml --release``, run on the
same checkout right after S9, run S9R) also gave SIGNOFF PASS with 30
checks passed. In that mode the command leaves out the kit's extra DRC
rules for a design of over 10,000 cells, which S9 ran with 0 markers::

    PASS  drc          3 of 3 items passed, 1816 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

1 Fixes since S5
----------------

The table compares S9 with S5, the release run of release 1.0, and with S8.

===============================  ===============  ===============  ===============
Figure                           S5               S8               S9
===============================  ===============  ===============  ===============
Synthesized cells                44,915           45,091           45,091
Placed cells                     58,065           57,194           58,193
Routed utilization (logic)       54.4%            54.0%            54.7%
Setup slack, worst               +0.683 ns        +0.376 ns        +0.728 ns
Hold slack, worst                +0.064 ns        +0.107 ns        +0.069 ns
Static IR drop, VDD              0.377%           0.372%           0.376%
Power at the workload            71.3 mW          71.6 mW          71.7 mW
DRC markers                      0                0                0
Mutants, all / control           93.3% / 85.0%    93.3% / 85.0%    93.3% / 85.0%
Coverage, lines / branches       99.2% / 97.9%    99.2% / 97.7%    99.2% / 97.7%
===============================  ===============  ===============  ===============

Change C5 (review row V24) and the bench cases of rows V24 and V26 are in
the design and the testbench, and ``signoff/pending`` is empty. The flow
places decap into packed bins, gives the clock divider's scan output a
delay cell, keeps pad feeds clear of their own net's stripes, reads
congestion reports only when written, stops the route stage on router
violations, and estimates wires at each corner with sign-off's capacitance
scaling, repairing setup to 0.75 ns in hand.

2 Margins
---------

Setup at the slow corner is +0.728 ns on lane 0's SRAM read, against
+0.729 ns in the partial run S2. Hold at the fast corner is +0.104 ns in
func mode and +0.069 ns in shift mode, on scan-shift paths from the
register file into lane 1's channel state, against +0.101 ns in S2. The S2
margins are therefore kept in func mode but not in shift mode, and setup
is 1 ps short. A larger hold margin in the flow took the routed utilization
over its target in S4, and S9 stands at 54.7% of the 55% ceiling.

3 Not checked
-------------

The mutant draw is that of S5, with the same survivors (2, 5, 95, 97 and
102). Mutant 2 is argued equivalent at the ports in ``s6_mark_offset.rst``;
the others change nothing that the ports show. The stricter antenna deck of
``s6_mark_offset.rst`` was run on the S6 GDS, not on S9's. Timing and IR
excerpts of S9 are in ``s9_timing_ir.txt``.
