.. ---------------------------------------------------------------------------
.. s17_grades.rst : run S17, the testbench at two clock grades
.. ---------------------------------------------------------------------------

S17 The testbench at 8.333 ns and 6.25 ns on release 1.3.1
==========================================================

S17 ran the testbench of release 1.3.2 and the checks beside it on the RTL
of release 1.3.1, whose RTL release 1.3.2 keeps, at the ``clk`` period of
the signed-off grade (8.333 ns) and of the next grade (6.25 ns). The runs
used commit ``9ff5c2a`` in the build folder of the main checkout, with the
synthesized netlist of that commit (``make synth``). The gate proofs ran on
commit ``73d966e`` and the comparison reasons were reworded afterwards
without a change of pattern. Every run below is repeated by the release run
S18 except the netlist gate checks.

1 Bench change, run by run
==========================

The bench took its time steps from the 8.333 ns grade. Sample periods and
the waits that follow ``clk`` are now written in millionths of a slot of
four ``clk`` cycles, with 0 for exactly one slot. The rated ``adc_clk`` runs
at 1.00003 slots (33,333 ps at 8.333 ns, 25,001 ps at 6.25 ns), so that its
edges drift slowly against ``clk`` as before. Times of the ring clock
(10 MHz), ``adc_clk`` pauses, reset widths, poll intervals and time-outs stay
in ns. No check was removed or loosened. The runs changed as listed below.

==============================  ============================================================
Run                             Change
==============================  ============================================================
every script run                sample periods in parts of a slot; end-of-script wait 2,400
                                cycles (was 20 us); dump latency bound 36 cycles (was 300 ns);
                                window after an engine reset 120 cycles (was 1 us);
                                watchdogs from the grade
``workload``                    full-rate play at exactly four clk periods; measured figure;
                                a new check that a window without drops runs at full rate
``bins``                        rated period in parts of a slot
``resets``                      overfilling burst 0.3 slots (was 10 ns); settle and idle
                                waits of 120 to 1,200 cycles (were 1 to 10 us)
``reset_min``                   clk-side sweep 4.8 + 1.044 k cycles (was 40 + 8.7 k ns); FIFO
                                sweep 0.5 ns + k/8 slot; ring skews 0.372 k and 0.276 k cycles
                                (were 3.1 k and 2.3 k ns); reset inside a soft reset at
                                12 + 6 k cycles (was 100 + 50 k ns)
``ring_chain``                  ring clock from a named constant, same values
``overflow``, ``sample_gaps``   periods of 1.20005, 0.72003, 0.93004, 0.3 and 0.60002 slots;
                                gaps of 2, 3, 5 and 9 slots, 1.41006 and 1.74007 slots
``epoch_readout``,              waits of 600 and 90 slots (were 20 and 3 us); stop margin
``readout_stop``                121 cycles and clear-pass watch 601 cycles (were 1 and 5 us),
                                both slightly longer
``loads``, ``now_pending``      a 9-slot wait before the held-clock sweeps (was 300 ns)
``databits``                    waits of 300 slots (were 10 us)
``registers``                   rated plays, 120-cycle settles
``epochs``                      wait of 30 slots after a held burst (was 1 us)
``exact_cycles``                long idle 2,400 cycles (was 20 us); one-block bound 960
                                cycles (was 8,000 ns); collision shifts of 0.27, 0.51002
                                and 0.75003 slots (were 9, 17 and 25 ns); 90 slots after each
                                trial (was 3 us)
``saturation``                  stream at one slot; time-outs from 1.5 and 1.56 million
                                samples at full rate
==============================  ============================================================

Release 1.3.1 computed a play at full rate as four times the period rounded
to whole picoseconds after adding 0.5, so its stream ran at 33.336 ns per
sample instead of 33.332 ns. The new bench plays exactly four ``clk``
periods. The ``clk`` high and low phases at 8.333 ns are now 4.166 ns and
4.167 ns, the other way round from before, which no run showed.

2 Comparison at 8.333 ns
========================

``make bench-compare`` built the bench of ``044dfe1`` and ran its twelve
runs and its saturation run beside those of this bench. All 13 runs kept
their verdict (BENCH PASS). Of 283 INFO and FIGURE lines, 49 differ, each
explained in ``checks/bench_compare/reasons.toml``::

    13 runs, 283 INFO and FIGURE lines, 49 differing
    run test=workload
      before  FIGURE sustained_msps 30.000
      after   FIGURE sustained_msps 30.001
    run test=resets
      before  INFO sample-port reset lost 13 of 343 samples
      after   INFO sample-port reset lost 13 of 342 samples
    run saturation
      before  INFO saturation: 5653054 clk cycles, 47106.9 us simulated
      after   INFO saturation: 5652334 clk cycles, 47100.9 us simulated
    compare: PASS

The other lines are two ``adc_clk`` stop points of ``readout_stop`` (4.092 to
4.108 us and 5.483 to 5.484 us), two more saturation lines, and 42 trial
lines of ``exact_cycles`` whose absolute ``clk`` edge numbers moved by
multiples of 12 (one ``ring_clk`` period) with channel, header and dump
offset unchanged. ``make bench-compare-test`` changed the workload figure
and one dump offset in a copy of the logs, and the comparison failed on
exactly those two lines.

3 Results at 6.25 ns
====================

Every bench run passed on the RTL and on the synthesized netlist at both
grades. The table gives the wall time of each run, four runs at a time.

====================================  ========  ========  ========  ===========
Run                                   8.333 ns  6.25 ns   6.25 ns   8.333 ns
                                      RTL       RTL       netlist   1.3.1 bench
====================================  ========  ========  ========  ===========
``workload``                          2.2 s     2.6 s     6.3 s     2.3 s
``bins``                              2.1 s     2.7 s     5.4 s     1.4 s
``resets``                            9.1 s     9.4 s     20.0 s    9.3 s
``reset_min``                         15.6 s    12.4 s    38.2 s    13.8 s
``ring_chain``                        2.7 s     2.5 s     6.8 s     3.0 s
``overflow``, ``sample_gaps``         2.5 s     3.8 s     8.5 s     2.7 s
``epoch_readout``, ``readout_stop``   4.6 s     4.4 s     8.2 s     4.4 s
``loads``, ``now_pending``            26.1 s    27.8 s    40.0 s    23.7 s
``databits``                          2.5 s     2.5 s     6.8 s     2.0 s
``registers``                         8.2 s     8.4 s     13.6 s    7.7 s
``epochs``                            9.2 s     11.5 s    22.6 s    9.9 s
``exact_cycles``                      22.5 s    18.7 s    39.3 s    20.7 s
``FIGURE sustained_msps``             30.001    40.000    40.000    30.000
====================================  ========  ========  ========  ===========

The checks beside the bench at 6.25 ns are listed below.

==============================  ==========================================================  ======
Check                           Result at 6.25 ns                                           Time
==============================  ==========================================================  ======
``saturation``                  BENCH PASS, 5,659,424 clk cycles, 35,371 us simulated       169 s
``saturation-netlist``          BENCH PASS on the synthesized netlist                       384 s
``saturation-test``             the copy without the flag fails on channel 9's header       988 s
``gate-shut``                   188 of 188 gates held shut fail a run                       1,257 s
``gate-shut-test``              the idle gate added to a copy is the one miss               1,453 s
``gate-open``                   154 caught, 33 power-only gates pass every run,             3,310 s
                                ``u_cg_frame_count`` not judged
``gate-open-test``              the list without ``u_cg_entry_low`` gives that gate as the  1,069 s
                                one miss
``gate-shut-netlist``           188 of 188 gates held shut fail a run on the netlist        3,356 s
``gate-open-netlist``           the 33 power-only gates pass all 12 runs on the netlist;    8,700 s
                                42 other gates fail a run; stopped, 113 not run
``fourstate``                   RTL and routed netlist, outputs known from 300 ns,          9 s
                                ``adc_clk`` at 25.667 ns
``scan-shift``                  8 chains flushed, 23,340 bits, shift at 50 ns as before     11 s
==============================  ==========================================================  ======

``make bench-grade-test`` ran the bench at 7.0 ns and with a case set that
states 6.25 ns at 8.333 ns::

    period without a case set: BENCH FAIL: 1 errors, first: no case set for a clk period of
      7.000 ns, tests/cases/clk_7000ps/period_ns.txt is missing
    case set of another period: BENCH FAIL: 1 errors, first: case set
      build/bad_grade/cases/clk_8333ps was written for a clk period of 6.250 ns, the bench
      runs at 8.333 ns
    bad_grade: both runs failed on the case set

4 Power-only gates proved
=========================

``make gate-proofs`` ran on commit ``73d966e`` in 569 s with three jobs at
a time and proved 28 of the 33 power-only gates. The lane gate ``u_cg``
failed at step 31 in lanes 0 and 1, on a readout read that the lane's free
inputs bring in the cycle before the gate closes. ``readout_proof.sby`` then
proved on the engine control, readout, transmitter and the lanes' gather
path that ``lane_clk_en`` stays 1 for three cycles after a read reaches a
lane (34 s), and with that fact assumed the lane gate's job passed in every
lane (1,201 to 1,582 s, four jobs at a time), which commit ``467a289``
took in. ``u_cg_command`` stays undecided after 26 minutes and is listed in
``checks/gate_proofs/unproved.txt``. ``make gate-proofs-test`` passed:

=================  =================================  =====================
Unit               Gate, not power-only               Counterexample, steps
=================  =================================  =====================
``u_reg_file``     ``u_cg_response``                  15
``u_engine_ctrl``  ``u_cg_sample``                    3
``u_readout``      ``g_dump_seq[0].u_cg_dump_seq``    15 (19 before the change)
``u_lane0``        ``u_state.g_entry[0].u_cg_entry``  31 (39 before the change)
=================  =================================  =====================

Two faults planted into the readout fact's job (a claim that fails wherever the enable is 0,
and a frame end without the in-flight test) both ran into the 600 s limit
without a counterexample, since any counterexample of that job is deeper
than a clear pass of 512 cycles. That job was therefore not seen to fail.

5 What failed or went unchecked
===============================

- The checks at 6.25 ns ran with four to six jobs while S18 and the
  netlist gate checks ran on the same machine, often with 20 threads on 15
  cores, so their times are longer than they would be alone.
- ``make gate-open-netlist`` was stopped after 2 h 25 min, once every
  power-only gate had passed all twelve runs on the netlist. Of the other
  155 gates, 42 had failed a run as on the RTL, and 113, among them
  ``u_cg_count`` with its saturation run, were not run on the netlist. Every
  gate was run held shut on the netlist, and every gate held open on the
  RTL.
- The bench on the netlist runs in the four-state simulator from unknown
  values. A two-state build of the netlist bench with the kit's cell models,
  tried first, gave a chip that answered no ring command and wrote no frame
  in every run; the cause was not found, and that build is not used.
- The readout fact on which the lane gate's proof rests was not seen to
  fail (section 4). ``u_cg_command`` has no proof and ``u_cg_frame_count``
  is not judged.
- The timing of the 6.25 ns grade was not analysed. The RTL counts in
  cycles, so these runs show the function at that grade only.
- Releases 1.3.1, 1.3, 1.2 and 1.1 were not rebuilt for this record.
