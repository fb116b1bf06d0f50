.. ---------------------------------------------------------------------------
.. s20_release.rst : sign-off run S20 of release 1.3.3
.. ---------------------------------------------------------------------------

S20 Whole sign-off of release 1.3.3
===================================

S20 is one ``make signoff`` from a clean clone of commit ``987a9b2`` with an
empty build folder, in a folder beside the locked limits. It checked the
free disk space, synthesized the RTL with the corrected constraints, took
it through the flow to a routed layout and a GDS with seal ring and fill,
ran every own check in two job slots beside the GDS and the sign-off
command with ``--release``, and then the hand-off views, in 105 minutes
(6,274 s). The sign-off command gave **SIGNOFF PASS** with 31 checks
passed, the lock check among them, and ``make signoff`` ended with status 0.
CI (S21) ran beside it for its first 30 minutes. The routed DEF has the
sha256 ``04556e947a79``, the same as the flow runs of S20C in the working
folder. ``make pictures`` on that DEF drew the layout and the global-route
congestion map below (0 gcells of overflow).

.. image:: s20_routed.png

.. image:: s20_grt_congestion.png

The group lines of S20::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  grid         11 of 11 items passed, 549 s
    PASS  crossings    13 of 13 items passed, 572 s
    PASS  lvs          23 of 23 items passed, 1426 s
    PASS  equiv        6 of 6 items passed, 1536 s
    PASS  macros       7 of 7 items passed, 1539 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  bench        17 of 17 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  electrical   19 of 19 items passed, 2015 s
    PASS  parasitics   3 of 3 items passed, 2016 s
    PASS  corners      12 of 12 items passed, 2017 s
    PASS  slack        42 of 42 items passed, 2017 s
    PASS  rtl          6 of 6 items passed, 2091 s
    PASS  coverage     3 of 3 items passed, 2092 s
    PASS  exceptions   3 of 3 items passed, 2192 s
    PASS  sdc          22 of 22 items passed, 2193 s
    PASS  constrained  19 of 19 items passed, 2193 s
    PASS  clocks       16 of 16 items passed, 2193 s
    PASS  power        5 of 5 items passed, 2281 s
    PASS  ir           2 of 2 items passed, 2482 s
    PASS  mutants      2 of 2 items passed, 3372 s
    PASS  gatesim      24 of 24 items passed, 3416 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1423 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, levels

1 The runs before S20
---------------------

The constraints changed in ``24356f1``, and synthesis reads their bounds,
so the netlist and layout changed with them (35,963 cells by the sign-off
command's count, against 35,974). The flow at ``25d2879``, run in a
separate build, gave release 1.3.2's DEF ``2c66124bc91f`` again, and a
synthesis of the old constraints with only the FIFO word bound changed,
or with only the other bounds changed, each gave a netlist of its own, so
the change came from the constraints alone.

- S20A: the flow with the bounds of ``24356f1`` and ``signoff --only
  slack,exceptions``: setup +0.888 ns, hold +0.073 ns, ``max_delays_ns``
  115.67 against 107, both checks passed.
- S20B: the own layout checks on that layout. ``placement density by
  region`` failed with 78.0% at (975 1320) in band 1 and at (475 620) in
  band 0, against 77.5%. A window count showed a spare group in each, 5.6
  and 6.8 points of the window's free area. Commit ``d414f60`` moves each
  spare group to the emptiest window its flops allow; the same checks then
  passed with 76.2% at most.
- S20C: ``signoff --only size,placement,exceptions,slack,power,routing,constrained
  --record`` on the layout of ``d414f60``: every check passed, and the
  figures went into ``runs/signoff.csv`` (commit ``987a9b2``).

2 FIFO word paths
-----------------

An own timing report on S20C's parasitics at the slow corner, with the
effective SDC that the sign-off command wrote (not a check of the command),
read the paths under the corrected bound. The worst path from a FIFO word
to a ``clk`` register runs from ``storage[0][15]`` to ``smp_q[7]`` in 2.628
ns, with 0.336 ns of setup, against the bound of 8.333 ns: 5.368 ns of
slack. The clock reaches storage and write pointer 1.58 to 1.81 ns after
its edge at the pin (early and late derates), the first synchronizer stage
2.37 ns and ``smp_q[7]`` 2.40 to 2.71 ns after it, so the skew terms that
``-ignore_clock_latency`` leaves out add up to about 0.5 ns, within the
period that the bound leaves for them. The worst write-pointer path to its
first synchronizer stage arrives in 1.750 ns against the same bound.

3 Own checks
------------

Every own check and failure demonstration of ``make signoff`` passed.

==============================  ============================================================
Target                          Result
==============================  ============================================================
``space-check``                 121.3 GB free, 60 GB needed
``check-floorplan``,            every item passed, densest window 76.2% (limit 77.5%);
``check-layout`` and ``-test``  seven broken copies each fail their own item
``scan-shift``                  8 chains flushed through the routed netlist, 23,340 bits
``fourstate``                   RTL and routed netlist, outputs known from 300 ns
``pins-check``                  ``doc/pins.rst`` equals a fresh table
``mask-delivery``               proved, and the patched copy fails
``gate-shut``, ``-test``        188 of 188 caught; the idle gate is the one miss
``gate-open``, ``-test``        154 caught, 33 power-only pass, ``u_cg_frame_count`` not
                                judged; the list without ``u_cg_entry_low`` misses it
``gate-proofs``, ``-test``      34 jobs passed (32 gates and the two facts of the engine and
                                readout), ``u_cg_command`` listed as undecided; 4 jobs on
                                gates that are not power-only fail as they must
``bench-compare``, ``-test``    13 runs, verdicts kept, 49 of 283 lines differ, each
                                explained; two changed lines fail it
``bench-grade-test``            both runs end with BENCH FAIL on the case set
``saturation``, ``-test``       BENCH PASS at 8.333 ns in 114 s; the copy without the flag
                                fails
``bench`` at 6.25 ns            12 of 12 on the RTL, ``sustained_msps`` 40.000
``bench-netlist`` at 6.25 ns    12 of 12 on the synthesized netlist, 40.000
``saturation`` at 6.25 ns       BENCH PASS on the RTL (125 s) and on the netlist (265 s)
``gate-enable``, ``-test``      worst setup +3.114 ns (slow), hold +0.205 ns (fast) at all
                                188 enables; four broken tables fail
``space-check-test``            a need of 1,000,000 GB stops the check
``views``                       54 files with manifest, each view read back
==============================  ============================================================

4 Figures against release 1.3.2
-------------------------------

The RTL and testbench did not change, so the mutant draw, the own bench's
verdicts on it and the coverage equal S18's.

=====================================  ==============  ==============
Figure                                 S18 (1.3.2)     S20 (1.3.3)
=====================================  ==============  ==============
Routed DEF sha256                      2c66124bc91f    04556e947a79
Cells synthesized (command's count)    35,974          35,963
Cells placed                           51,335          52,155
Worst setup, func slow                 +0.890 ns       +0.900 ns
Worst hold, fast                       +0.094 ns       +0.084 ns
Power at the workload                  42.00 mW        42.42 mW
Static IR drop VDD, VSS                0.189%, 0.171%  0.190%, 0.171%
Wire length                            4.265 m         4.291 m
Routed utilization (logic)             54.2%           54.4%
Densest 100 um window                  77.0%           76.2%
Spare groups, farthest flop            72, 186.5 um    77, 181.2 um
``max_delays_ns``                      107             115.67
Mutants of the draw, control mutants   26 of 30, 17    26 of 30, 17
                                       of 20           of 20
Lines, branches covered                99.27%, 97.95%  99.27%, 97.95%
=====================================  ==============  ==============

5 CI
----

S21 is CI (``.ci/run``) on a clean clone of ``987a9b2`` with an empty home
folder, started a minute after S20. It passed in 30.4 minutes (1,822 s).
In its function slot the sign-off command's bench check ended at 546 s,
coverage at 1,004 s and mutants at 1,804 s, against 1,572 s, 1,591 s and
2,600 s in S19, so the 24-minute build of the testbench that S19 showed did
not recur here.

6 Free space
------------

``make signoff`` found 121.3 GB free at its start. The free space, read
once a minute through the run, fell to 103 GB at its lowest, so the run
and CI beside it used about 18 GB, within the 60 GB that the check asks
for.

7 What failed or went unchecked
-------------------------------

- The first layout of the corrected constraints failed the own density
  check (S20B); the spare groups were moved by a flow change, and no ECO
  was made.
- The checks at 6.25 ns in ``make signoff`` are the bench runs and the
  saturation run on the RTL and on this release's netlist; the gates held
  shut and open at 6.25 ns ran in S17 on release 1.3.2's RTL and netlist,
  and were not repeated on this release's netlist.
- ``u_cg_command`` has no proof, ``u_cg_frame_count`` is not judged, and the
  readout fact of the lane gate's proof was not seen to fail.
- The report of section 2 is the project's own reading of the timing, not
  a check of the sign-off command, which times the bound itself.
- Releases 1.3.2, 1.3.1, 1.3, 1.2 and 1.1 were not rebuilt for this record.
