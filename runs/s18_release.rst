.. ---------------------------------------------------------------------------
.. s18_release.rst : sign-off run S18 of release 1.3.2
.. ---------------------------------------------------------------------------

S18 Whole sign-off of release 1.3.2
===================================

S18 is one ``make signoff`` from a clean clone of commit ``467a289`` with an
empty build folder. It checked the free disk space, synthesized the RTL of
release 1.3, took it through the flow to a routed layout and a GDS with seal
ring and fill, ran every own check in two job slots beside the GDS and the
sign-off command with ``--release``, and then the hand-off views, in
184 minutes. The sign-off command gave **SIGNOFF PASS** with 30 checks passed, among
them the planted faults (7 of 7) and the figure record (16 of 16), and
``make signoff`` ended with status 0. The routed DEF has the same sha256 as
S12's (``2c66124bc91f``), so the layout is that of release 1.3 and its
layout, timing, power and IR figures are S12's.

The clone lay outside the folder that holds the locked limits, so the
command's ``lock`` check found nothing to compare and reported N/A. S18L ran
that check alone on the same clone, with the locked limits in place beside
it: ``PASS lock 2 of 2 items passed``. Together the two runs judge
every check of the configuration.

The group lines of S18, the lock line with its reason in other words::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 9 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    3 of 3 items passed, 219 s
    PASS  structure    6 of 6 items passed, 272 s
    PASS  antenna      1 of 1 items passed, 348 s
    PASS  grid         11 of 11 items passed, 352 s
    PASS  crossings    13 of 13 items passed, 1220 s
    PASS  equiv        6 of 6 items passed, 1519 s
    PASS  routing      6 of 6 items passed, 3024 s
    PASS  macros       7 of 7 items passed, 3055 s
    PASS  power        5 of 5 items passed, 3122 s
    PASS  rtl          6 of 6 items passed, 3195 s
    PASS  electrical   19 of 19 items passed, 3220 s
    PASS  parasitics   3 of 3 items passed, 3223 s
    PASS  corners      12 of 12 items passed, 3226 s
    PASS  slack        42 of 42 items passed, 3226 s
    PASS  bench        17 of 17 items passed, 3258 s
    PASS  coverage     3 of 3 items passed, 3344 s
    PASS  ir           2 of 2 items passed, 3545 s
    PASS  exceptions   3 of 3 items passed, 3625 s
    PASS  clocks       16 of 16 items passed, 3626 s
    PASS  constrained  19 of 19 items passed, 3626 s
    PASS  sdc          22 of 22 items passed, 3626 s
    PASS  drc          3 of 3 items passed, 3745 s
    PASS  lvs          23 of 23 items passed, 4806 s
    PASS  mutants      2 of 2 items passed, 5177 s
    PASS  gatesim      24 of 24 items passed, 5983 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1786 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

1 Own checks
------------

Every own check and failure demonstration of ``make signoff`` passed. The
machine ran S17's netlist gate checks and, for the last 20 minutes, CI
beside S18, so the times are longer than on an idle machine.

==============================  ============================================================  ========
Target                          Result                                                        Time
==============================  ============================================================  ========
``space-check``                 92.1 GB free, 60 GB needed                                    1 s
``check-floorplan``,            every item passed; seven broken copies each fail their own    n/a
``check-layout`` and ``-test``  item
``scan-shift``                  8 chains flushed through the routed netlist, 23,340 bits      n/a
``fourstate``                   RTL and routed netlist, outputs known from 300 ns             n/a
``pins-check``                  ``doc/pins.rst`` equals a fresh table                         n/a
``mask-delivery``               proved, and the patched copy fails                            n/a
``gate-shut``, ``-test``        188 of 188 caught; the idle gate is the one miss              1,296 s
``gate-open``, ``-test``        154 caught, 33 power-only pass, ``u_cg_frame_count`` not      2,669 s
                                judged; the list without ``u_cg_entry_low`` misses it
``gate-proofs``                 32 gates and the two facts of the engine and readout          1,793 s
                                proved; ``u_cg_command`` listed as undecided
``gate-proofs-test``            each unit's job fails on a gate that is not power-only        664 s
                                (steps 15, 3, 15 and 35)
``bench-compare``, ``-test``    13 runs, verdicts kept, 49 of 283 lines differ, each          n/a
                                explained; two changed lines fail it
``bench-grade-test``            both runs end with BENCH FAIL on the case set                 n/a
``saturation``, ``-test``       BENCH PASS at 8.333 ns; the copy without the flag fails       177 s
``bench`` at 6.25 ns            12 of 12 on the RTL, ``sustained_msps`` 40.000                46 s
``bench-netlist`` at 6.25 ns    12 of 12 on the synthesized netlist, 40.000                   85 s
``saturation`` at 6.25 ns       BENCH PASS on the RTL                                         303 s
``saturation-netlist``          BENCH PASS on the synthesized netlist at 6.25 ns              509 s
``gate-enable``, ``-test``      worst setup +3.694 ns, hold +0.236 ns at all 188 enables;
                                four broken tables fail                                                 n/a
``space-check-test``            a need of 1,000,000 GB stops the check                        n/a
``views``                       54 files with manifest, each view read back                                                       n/a
==============================  ============================================================  ========

2 Mutants and coverage before and after
---------------------------------------

The sign-off command's mutant check draws from the RTL, which did not
change, so S16 (release 1.3.1) and S18 drew the same mutants. The own bench
caught the same ones.

=====================================  ==============  ==============
Figure                                 S16             S18
=====================================  ==============  ==============
Mutants of the whole draw caught       26 of 30        26 of 30
Control mutants caught                 17 of 20        17 of 20
Lines covered                          99.27%          99.27%
Branches covered                       97.95%          97.95%
RTL time of the twelve runs            63.2 s          64.8 s
``bench_sustained_msps``               30.0            30.001
=====================================  ==============  ==============

The survivors are 1, 98 and 102 (proved equivalent at their units), 11
(proved equivalent in functional mode on commit ``298ba25``, with the
readout fact of the gate proofs), 31 (caught by ``make saturation``), and
5 and 105, which hold ``lane_clk_en`` at 1 and answer a NOW read a few
cycles sooner inside the chip, hidden at the pins by the ring handshake.
The command counts its own verdicts, so all seven stay survivors there.

3 Planted faults
----------------

The faults check planted each fault of the configuration in a copy of the
project and its build; an item passes when its run goes from pass to fail.

=================================  ======  ==========================================================
Fault                              Result  Item
=================================  ======  ==========================================================
lane_enable_no_readout             pass    caught by bench:run/test=workload: BENCH FAIL: 2 errors, f
dump_sequence_neighbour            pass    caught by bench:run/test=exact_cycles: BENCH FAIL: 30 erro
idle_start_late                    pass    caught by bench:run/test=exact_cycles: BENCH FAIL: 4 error
prompt_stale_add                   pass    caught by bench:run/test=workload: BENCH FAIL: 7 errors, f
now_from_operands                  pass    caught by bench:run/test=loads,then=now_pending: BENCH FAI
saturation_wraps                   pass    the command exited with 2 and printed 'word 92: I 802c8000
saturation_flag_lost               pass    the command exited with 2 and printed 'channel 9: header 8
=================================  ======  ==========================================================

The check took 1,786 s, against 636 s in S16, because each copy builds the
bench anew on a loaded machine.

4 CI
----

S19 is CI (``.ci/run``) on a clean clone of ``467a289`` with an empty home
folder, started once S18 had ended, so that only the record run of
``runs/signoff.csv`` ran beside it for its first 15 minutes. It passed in
43.7 minutes, against 21.0 minutes for release 1.3.1 (S14). The flow slot
and the third slot (the bench at both grades and the grade check) ended
within 25 minutes. The function slot was the longer one, with the sign-off
command's bench check done at 1,572 s, coverage at 1,591 s and mutants at
2,600 s from its start, against 589 s, 604 s and 1,249 s in S14. The
command's own build of the testbench took 24 minutes (12:34 to 12:58), and
the mutant check's builds beside it as long. The testbench's new slot
arithmetic in the long script tasks is the likely cause, since the build of
the own checks, which compiles those tasks without optimization, still
takes about 5 minutes; it was not confirmed. The CI start on this commit
beside the last hour of S18 passed in 44.4 minutes.

5 Free space
------------

``make signoff`` found 92.1 GB free at its start. The file system's free
space, read once a minute through the run, fell to 75 GB at its
lowest, so the run used about 17 GB, within the 60 GB that the check
asks for.

6 What failed or went unchecked
-------------------------------

- The ``lock`` check of S18 was N/A, as above, and S18L ran it alone.
- The checks at 6.25 ns in ``make signoff`` are the bench runs and the
  saturation run on the RTL and the netlist; the gates held shut and open
  at 6.25 ns ran in S17, and on the netlist only the gates held shut and
  the power-only gates held open.
- ``u_cg_command`` has no proof, ``u_cg_frame_count`` is not judged, and the
  readout fact of the lane gate's proof was not seen to fail.
- The first CI start on this commit ran beside S17 and S18 with more than
  20 threads on 15 cores and was stopped after 50 minutes. The second,
  beside the last hour of S18, passed in 44.4 minutes, and S19, the third,
  ran on a quiet machine.
- CI takes longer than the 21 minutes of release 1.3.1, because the
  sign-off command's builds of the testbench do (section 4). The build was
  not made faster in this release.
- Releases 1.3.1, 1.3, 1.2 and 1.1 were not rebuilt for this record.
