.. ---------------------------------------------------------------------------
.. s5_release.rst : whole sign-off run S5 of release 1.0
.. ---------------------------------------------------------------------------

S5 Whole sign-off of release 1.0
================================

S5 is one ``make signoff`` from a clean checkout of commit ``33a0b2b``, the
commit of release 1.0, with an empty build folder. Its routed DEF equals
that of S3 (sha256 ``da3ed33c499e``), since the hold margin went back to
0.10 ns after S4, and its GDS differs by the metal fill, now on the 5 nm
grid. It took about 75 minutes. The verdict was SIGNOFF PASS, and every
own check passed.

The group lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  bench        17 of 17 items passed, 107 s
    PASS  placement    3 of 3 items passed, 109 s
    PASS  crossings    13 of 13 items passed, 135 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  grid         11 of 11 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  corners      12 of 12 items passed, 196 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  macros       7 of 7 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 341 s
    PASS  constrained  19 of 19 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  sdc          22 of 22 items passed, 373 s
    PASS  power        5 of 5 items passed, 521 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  rtl          6 of 6 items passed, 1414 s
    PASS  gatesim      24 of 24 items passed, 1415 s
    PASS  lvs          23 of 23 items passed, 1537 s
    PASS  mutants      2 of 2 items passed, 1735 s
    PASS  drc          3 of 3 items passed, 3227 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars (``signoff run signoff/sqm_chip.toml --release``, run on the
same checkout right after S5) also gave SIGNOFF PASS with 30 checks passed.
In that mode the command leaves out the kit's extra DRC rules for a design
of over 10,000 cells, which S5 ran with 0 markers::

    PASS  drc          3 of 3 items passed, 1462 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, as in S3: the floorplan check on the placed and
routed DEF, decap, spares, region density, scan chains, the scan flush of
all eight chains through the routed netlist, the four-state check, each
failure demonstration, and the read-back of every hand-off view.

1 Fixes since S3
----------------

===============================  ===============  ===============
Figure                           S3               S5
===============================  ===============  ===============
DRC markers                      1,569,092        0
Rule 3.1 on metal fill           fail             pass
Recorded figures in signoff.csv  4 of 14          14 of 14
Setup slack, worst               +0.683 ns        +0.683 ns
Hold slack, worst                +0.064 ns        +0.064 ns
Static IR drop, VDD              0.377%           0.377%
Power at the workload            71.3 mW          71.3 mW
===============================  ===============  ===============

2 Margins
---------

Hold at the fast corner is +0.064 ns on the readout's ``clk`` to ``clk_rd``
paths and setup at the slow corner +0.683 ns on lane 3's SRAM read, where
the partial run S2 had +0.101 ns and +0.729 ns on another layout. A larger
hold margin in the flow restored +0.128 ns but took the routed utilization
over its target (``s4_hold_margin.rst``), so the margins of S2 are not kept.
Both slacks stay positive at every corner in both modes.

3 Not checked
-------------

Mutant 2 of the all draw (a capture flag of lane 1 without reset) survives
and has not been analysed. Mutants 5, 95, 97 and 102 survive and change
nothing that the ports show. Review row V24 has no covering run and stays
in ``signoff/pending``.
