.. ---------------------------------------------------------------------------
.. s15_release.rst : sign-off runs S15 and S16 of release 1.3.1
.. ---------------------------------------------------------------------------

S15 and S16 Whole sign-off of release 1.3.1 under the release bars
==================================================================

S15 is one ``make signoff`` from a clean checkout of commit ``044dfe1`` with
an empty build folder. It synthesized the RTL of release 1.3, took it
through the flow to a routed layout and a GDS with seal ring and fill, ran
every own check beside the GDS, then the sign-off command with
``--release`` and the hand-off views, in 96 minutes. Every own check and its
failure demonstration passed, and so did the views. The sign-off command
passed 30 checks and failed one: ``faults``, whose copies of the project
and build filled the disk (``No space left on device`` for two copies, and a
compiler error in the build of a third). ``make signoff`` therefore ended
with status 1, and the verdict was SIGNOFF FAIL. The routed DEF has the same
sha256 as S12's (``2c66124bc91f``), so the layout is that of release 1.3
and its layout, timing, power and IR figures are S12's.

With old build folders of earlier runs removed (51 GB free), S16 ran the
whole sign-off command again with ``--release`` on the build of S15, into
``build/signoff/release``: **SIGNOFF PASS**, in 54 minutes. The group
lines of S16::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  crossings    13 of 13 items passed, 315 s
    PASS  grid         11 of 11 items passed, 372 s
    PASS  bench        17 of 17 items passed, 510 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  electrical   19 of 19 items passed, 545 s
    PASS  slack        42 of 42 items passed, 561 s
    PASS  corners      12 of 12 items passed, 561 s
    PASS  macros       7 of 7 items passed, 627 s
    PASS  exceptions   3 of 3 items passed, 659 s
    PASS  clocks       16 of 16 items passed, 660 s
    PASS  constrained  19 of 19 items passed, 660 s
    PASS  sdc          22 of 22 items passed, 660 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  coverage     3 of 3 items passed, 846 s
    PASS  rtl          6 of 6 items passed, 1240 s
    PASS  power        5 of 5 items passed, 1305 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  lvs          23 of 23 items passed, 2160 s
    PASS  mutants      2 of 2 items passed, 2462 s
    PASS  gatesim      24 of 24 items passed, 2593 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 636 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, levels

1 Runs added to the design's own testbench
------------------------------------------

The bench keeps its twelve runs, the most that the sign-off command takes,
and every check of release 1.3. A run can now go on with further cases in
the same simulation (``+then=NAME``), each from a pin reset and with its own
case folder, and gives one verdict at the end. The change to ``tb/`` and
``tests/cases/`` against ``e1f1a68`` adds the cases below and removes or
loosens no check.

=================================  ==============================  ============================================  ========================================
Run (plusargs)                     Case added                      What it makes and checks                      Planted fault that fails it
=================================  ==============================  ============================================  ========================================
``+test=exact_cycles``             idle-bus start (V38)            frame header after 20 us idle at P + 28 or    ``idle_start_late``; the transmitter
                                                                   P + 29 in every slot and ``clk_rd`` phase,    gate held open
                                                                   dump from an idle bus at M + 8 or M + 9
``+test=exact_cycles``             dump collision (mutant 29)      an odd channel's dump in the capture cycle    ``dump_sequence_neighbour`` (mutant 29's
                                                                   of its even neighbour's dump, in every lane,  change)
                                                                   bus idle and busy, 48 trials; every header
                                                                   and sum against the model
``+test=loads +then=now_pending``  NOW reads, loads pending (V39)  NOW reads of one channel per slot and lane    ``now_from_operands``
                                                                   with every kind of load pending and
                                                                   ``adc_clk`` stopped, after the restart and
                                                                   at the marked sample
``+test=epoch_readout``            ``adc_clk`` stopped in the      stop in block 14 until after the last block,  ``lane_enable_no_readout``
``+then=readout_stop``             last block and the clear pass   and through the clear pass of an engine
                                   (V40)                           reset; three frames word by word
``+test=overflow``                 sample gaps (V42)               gaps of 1, 2, 3, 5 and 9 slot periods and     ``prompt_stale_add``
``+then=sample_gaps``                                              odd periods, stops inside the integration;
                                                                   dumps and frame against the model
``make saturation``                saturation (mutant 31)          two bin words to +limit and -limit over       ``saturation_flag_lost`` (mutant 31's
(beside the bench)                                                 1,400,000 samples, header bit 13 set and      change to every lane), ``saturation_wraps``
                                                                   cleared, ``SAMPLE_COUNT`` past 65,536
=================================  ==============================  ============================================  ========================================

The saturation run takes 5,653,054 ``clk`` cycles and 166 s of RTL
simulation (``make saturation`` on commit ``044dfe1``), against 65 s for all
twelve bench runs together. The sign-off command repeats every bench run on two netlists
from four starts and for each mutant, so at gate level the run would cost an
estimated 2.6 to 4.8 hours; it stays beside the bench, and ``make signoff``
runs it and fails on it. Mutant 31 therefore stays a survivor of the
sign-off command's mutant check, a long-integration survivor.

2 Mutants and coverage of the own bench, before and after
---------------------------------------------------------

S13A and S13B ran the sign-off command's bench, coverage and mutant checks
with the configuration's extra bench taken out, so that only the design's
own testbench counted, as at the release bars: S13A on commit ``e26a5f6``
(release 1.3's testbench), S13B on the testbench of ``a480d43``.

=====================================  ==============  ==============
Figure                                 S13A (before)   S13B (after)
=====================================  ==============  ==============
Mutants of the whole draw caught       25 of 30        26 of 30
Control mutants caught                 17 of 20        17 of 20
Lines covered                          99.27%          99.27%
Branches covered                       97.95%          97.95%
RTL time of the twelve runs            46.2 s          65.3 s
=====================================  ==============  ==============

Mutant 29 is caught by ``exact_cycles``. The survivors of the own bench are
1, 98 and 102 (proved equivalent at their units, ``tools/mutant_proofs``),
31 (caught beside the bench by ``make saturation``), and 5, 11 and 105,
which hold the lane gates open where they would close: ``make gate-open``
passes every bench run with each lane gate held open, and specification
section 6.1 lists the lane gates as power-only. No proof of 5, 11 and 105
was run. The coverage figures do not change, because the new cases reach
no line or branch that the earlier runs missed; the saturating add is
reached only by the saturation run, which the coverage check does not run.

3 Clock gates held shut and open
--------------------------------

The own checks of S15 on the clock gates gave the results below.

==========================  ==========================================================  ========
Check                       Result                                                      Time
==========================  ==========================================================  ========
``make gate-shut``          188 of 188 gates held shut fail a run                       10 min
``make gate-shut-test``     the idle gate added to a copy is the one miss               passed
``make gate-open``          154 gates fail a run (bins 98, workload 36, databits 13,    35 min
                            registers 4, ring_chain 1, exact_cycles 1) or the
                            saturation run (``u_cg_count``); 33 power-only gates
                            pass all 12 runs; ``u_cg_frame_count`` not judged
``make gate-open-test``     the list without ``u_cg_entry_low`` gives that gate as      passed
                            the one miss
==========================  ==========================================================  ========

Of the 33 gates that hold open without a failing run, the first reading of
section 6.1 had named three. Holding every gate open on the bench of
release 1.3 left 33 misses. Reading each bank's logic gave 30 whose extra
loads are never read or repeat the value the bank holds, among them the
four lane gates (with the enable at 0 no sample or SRAM access is in flight,
so every lane register loads 0 or its own value) and ``u_cg_length``, whose
register takes again the unchanged low step and high half. They joined the
power-only table with their reasons. ``u_cg_count`` changes
``SAMPLE_COUNT`` once it passes 65,536, which the saturation run now reads
(5,537,906 counted for 1,409,141 samples with the gate held open).
``u_readout_tx.u_cg`` starts a packet from an idle bus one ``clk_rd`` cycle
early when held open, which the new idle-bus case of ``exact_cycles``
catches. ``u_cg_frame_count`` would need 65,536 frames and stays not judged.

4 Clock-gate enable timing
--------------------------

``make gate-enable`` read the sign-off timing tables of S15. The worst
check at the enable pin of the 188 gate cells in each mode and corner is
given below, with the gate and the start of the path.

=====  =====================  ======  ========  ===========================================  ==========================================
Mode   Corner                 Check   Slack ns  Gate                                         From
=====  =====================  ======  ========  ===========================================  ==========================================
func   slow 1.08 V, 125 C     setup   3.694     ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
func   slow 1.08 V, 125 C     hold    0.705     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
func   typ 1.20 V, 25 C       setup   5.477     ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
func   typ 1.20 V, 25 C       hold    0.402     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
func   fast 1.32 V, -40 C     setup   6.457     ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
func   fast 1.32 V, -40 C     hold    0.236     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
shift  slow 1.08 V, 125 C     setup   45.361    ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
shift  slow 1.08 V, 125 C     hold    0.705     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
shift  typ 1.20 V, 25 C       setup   47.144    ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
shift  typ 1.20 V, 25 C       hold    0.402     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
shift  fast 1.32 V, -40 C     setup   48.124    ``u_reg_file.u_cg_load``                     ``u_reg_file.step[0]``
shift  fast 1.32 V, -40 C     hold    0.236     ``u_readout.g_dump_seq[1].u_cg_dump_seq``    ``u_lane0.u_prompt.dump_pulse[1]``
=====  =====================  ======  ========  ===========================================  ==========================================

The enables keep at least 3.69 ns of setup and 0.236 ns of hold, against the
design's worst of +0.890 ns and +0.094 ns, so no gate enable is near a
limit. Shift mode runs ``clk`` at 20 MHz.

5 Planted faults
----------------

The faults check of S16 planted each fault of the configuration in a copy of
the project and its build; an item passes when its run goes from pass to
fail. The first run that fails is named; ``lane_enable_no_readout`` and
``prompt_stale_add`` also fail runs that existed before (``workload`` is
tried first), and each fails its own new case too when that case runs
alone after a run that passes (section 1). The saturation faults run
``make saturation`` in the copy.

=================================  ======  ==========================================================
Fault                              Result  Item
=================================  ======  ==========================================================
lane_enable_no_readout             pass    caught by bench:run/test=workload: BENCH FAIL: 5 errors, f
prompt_stale_add                   pass    caught by bench:run/test=workload: BENCH FAIL: 7 errors, f
idle_start_late                    pass    caught by bench:run/test=exact_cycles: BENCH FAIL: 4 error
now_from_operands                  pass    caught by bench:run/test=loads,then=now_pending: BENCH FAI
dump_sequence_neighbour            pass    caught by bench:run/test=exact_cycles: BENCH FAIL: 30 erro
saturation_wraps                   pass    the command exited with 2 and printed 'word 92: I 802c8000
saturation_flag_lost               pass    the command exited with 2 and printed 'channel 9: header 8
=================================  ======  ==========================================================

6 CI
----

CI took 27 to 29 minutes at release 1.3, where one job ran the function
checks (bench, coverage and mutants, about 12 minutes), the flow to
detailed route, every clock gate held shut (about 6 minutes) and the layout
checks, one after the other. Now the function checks take one job slot and
the flow to detailed placement with its checks the other, and detailed
route, the routed-layout check and the gate checks run in ``make signoff``
on the release layout. CI (``.ci/run``) on a clean clone of ``044dfe1``,
with an empty home folder, passed in 21.0 minutes while S15 ran on the same
machine. The function checks were the longer slot (bench 589 s, coverage
604 s and mutants 1,249 s from their start, running together); the flow and
its checks ended about 6 minutes in.

7 What failed or went unchecked
-------------------------------

- The first saturation build compiled the testbench's largest generated
  file for most of an hour on the loaded machine, so a first start of S15
  was stopped after 25 minutes; the run was started again once the build
  took the gate checks' way (4.5 minutes).
- A step of the stopped first start, left running, ended 38 minutes later
  in the build folder of S15 (its copy of the saturation fault was removed
  and made again), after S15's own ``make saturation-test`` had passed; the
  log of that test survives in the make output only.
- The sign-off command of S15 failed ``faults``: its copies of the project
  and build filled the disk (``No space left on device`` for the two
  saturation faults, and a compiler error in the build of
  ``now_from_operands``). Build folders of earlier runs were removed, and
  S16 ran the whole command again on S15's build.
- The first count check of the saturation run asked for exactly as many
  counted samples as ``adc_clk`` edges and failed by three on the RTL: the
  last samples wait in the capture register and the FIFO's write side once
  ``adc_clk`` stops. The check allows up to four.
- The start cycle of a dump from an idle bus was stated in the interface
  from what the run measured (``M + 8`` or ``M + 9`` in the two ``clk_rd``
  phases), not derived from the sequencer's stages.
- ``u_cg_frame_count`` held open is judged by no run. Mutant 31 remains a
  survivor of the sign-off command, caught only by the saturation run; no
  proof of survivors 5, 11 and 105 was run.
- Releases 1.3, 1.2 and 1.1 were not rebuilt for this record.
