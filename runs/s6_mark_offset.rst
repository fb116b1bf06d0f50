.. ---------------------------------------------------------------------------
.. s6_mark_offset.rst : whole sign-off run S6 after change C5
.. ---------------------------------------------------------------------------

S6 Whole sign-off after change C5
=================================

S6 is one ``make signoff`` from a clean checkout of commit ``bb3b343`` with an
empty build folder. The commit adds change C5 to the design (a moved epoch
mark keeps its offset from the epoch's own sample, review row V24), the
bench cases of rows V24 and V26, and three flow changes that the new
placement needed (decap seeded into packed bins, a delay cell on the clock
divider's scan output, Metal4 cut 0.10 at global route). It took 84 minutes.
The verdict was SIGNOFF FAIL on two checks, drc and record. Every own check
passed, and the hand-off views were written and read back.

The group lines of the report::

    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  crossings    13 of 13 items passed, 129 s
    PASS  bench        17 of 17 items passed, 145 s
    PASS  grid         11 of 11 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        42 of 42 items passed, 179 s
    PASS  corners      12 of 12 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  clocks       16 of 16 items passed, 270 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  sdc          22 of 22 items passed, 270 s
    PASS  exceptions   3 of 3 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  macros       7 of 7 items passed, 346 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  power        5 of 5 items passed, 588 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  gatesim      24 of 24 items passed, 1777 s
    PASS  rtl          6 of 6 items passed, 1817 s
    PASS  lvs          23 of 23 items passed, 1890 s
    PASS  mutants      2 of 2 items passed, 2122 s
    FAIL  drc          3 of 4 items passed, 3721 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL sqm_chip (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

The failing items::

    FAIL  drc          3 of 4 items passed, 3721 s
          fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2126.24, 410.58) in sqm_chip
    FAIL  record       15 of 16 items passed, 0 s
          fail excepted_endpoints: 23640, recorded as 23610 (within 0.02)

1 Causes and fixes
------------------

The design grew by 176 synthesized cells with C5, and the core, sized from
the cell area, grew by one site. The TopMetal1 mesh is placed from the
core's edge, so it moved 1.92 um west, and the end of one VSS stripe then
stood 1.52 um from the TopMetal1 VSS feed of a south pad. The two are wires
of one net, but the space rule holds between them as well. The router's own
check had reported the same place as one violation, which the route stage
wrote into its summary without stopping. Commit ``e9f2c69`` places a pad
feed so that it overlaps each wire of its own net on its layer or keeps the
feed clearance from it, and stops the route stage on any router violation.
The flow then routed with 0 router violations.

The record check compares the run's figures with ``runs/signoff.csv``, which
held those of release 1.0. C5 adds 30 endpoints under the scan exceptions,
and that count must match exactly. The file is renewed from S6's layout by
the record option of the sign-off command (run S6C below), ahead of the next
whole run.

2 Figures
---------

The table compares S6 with S5, the release run of release 1.0.

===============================  ===============  ===============
Figure                           S5               S6
===============================  ===============  ===============
Synthesized cells                44,915           45,091
Placed cells                     58,065           57,269
Routed utilization (logic)       54.4%            53.9%
Setup slack, worst               +0.683 ns        +0.624 ns
Hold slack, worst                +0.064 ns        +0.095 ns
Power at the workload            71.3 mW          71.2 mW
DRC markers                      0                1
Mutants, all / control           93.3% / 85.0%    93.3% / 85.0%
===============================  ===============  ===============

Setup at the slow corner is now lowest on the readout's ``clk`` to
``clk_rd`` paths (``tx_write_ptr`` to ``rd_data``), which carry five hold
delay cells for the fast corner, and hold at the fast corner on a shift
path between lanes. Both stay positive at every corner in both modes, but
below the +0.729 ns and +0.101 ns of the partial run S2. A hold repair that
kept 0.9 ns of setup (flow run on the same design, not committed) left the
flow's setup at +0.746 ns instead of +0.750 ns, so it did not reach those
paths, and was dropped.

3 Other checks
--------------

A stricter copy of the kit's antenna deck, which gives no credit to a
diode that only a higher metal joins, was run by hand on the S6 GDS and
found 0 markers in 32 minutes. It is no check of the project.

The mutant draw is the same as in S5, with the same five survivors.
Mutant 2 leaves ``capture_ext`` of lane 1 without reset. That flag follows
``access_ext`` at every edge of the lane clock, the lane clock gate opens
at reset (``lane_clk_en`` resets to 1) and ``access_ext`` is reset, so the
flag is 0 one ``clk`` period into any reset. A difference would need an
``rst_n`` pulse shorter than the specified minimum, so the mutant is argued
equivalent at the ports; this was found by reading and no run shows it.
Mutants 5 and 102 hold a lane clock gate open and change power only, and
mutants 95 and 97 change a timer and a counter that reach their ends after
the same number of cycles.

4 Figures recorded
------------------

Run S6C, ``signoff run signoff/sqm_chip.toml --record --only
lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals``
on the same checkout and build right after S6, passed its 11 checks and
wrote the 14 figures of S6's layout into ``runs/signoff.csv``.
