.. ---------------------------------------------------------------------------
.. runs.rst : table of flow and sign-off runs
.. ---------------------------------------------------------------------------

Runs
====

Each row is one run of the flow or of the sign-off command, at the slow
corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for
hold, with 5% derates and the specification's uncertainty. Slack before the
clock tree is with ideal clocks; after it, with the built trees. Overflow
is in gcells at global route. Area is the standard-cell area without fill.

=====  =======  ==================  =======  ======  ======  ========  =====  ==========  ======
Run    Commit   Stage reached       WNS ns   TNS ns  Hold    Overflow  DRC    Area mm2    Cells
=====  =======  ==================  =======  ======  ======  ========  =====  ==========  ======
R01    cbc519b  synthesis           n/a      n/a     n/a     n/a       n/a    n/a         38,650
R02    c5262f4  detailed placement  +0.363   0.000   n/a     139       n/a    1.084       51,881
R03    6b3a10c  detailed route      +0.610   0.000   +0.026  0         0      1.153       57,589
S1     8d968cb  whole sign-off      +0.694   0.000   +0.014  0         fill   1.154       57,589
S2     0a12ebe  sign-off groups     +0.729   0.000   +0.101  0         n/a    n/a         n/a
R04    ca19b77  grid and IR         n/a      n/a     n/a     0         n/a    n/a         n/a
S3     ca19b77  whole sign-off      +0.683   0.000   +0.064  0         grid   1.159       58,065
S4     95f7c69  own checks          +0.702   0.000   +0.128  0         n/a    1.179       n/a
S5     33a0b2b  whole sign-off      +0.683   0.000   +0.064  0         0      1.159       58,065
S5R    33a0b2b  release bars        +0.683   0.000   +0.064  0         0      1.159       58,065
S6     bb3b343  whole sign-off      +0.624   0.000   +0.095  0         1      1.153       57,269
S6C    bb3b343  figures recorded    +0.624   0.000   +0.095  0         n/a    1.153       57,269
S7     e5e1e08  placement           n/a      n/a     n/a     n/a       n/a    n/a         n/a
S8     a10864a  whole sign-off      +0.376   0.000   +0.107  0         0      1.155       57,194
S8C    3e478fd  figures recorded    +0.728   0.000   +0.069  0         n/a    1.168       58,193
S9     842a2c0  whole sign-off      +0.728   0.000   +0.069  0         0      1.168       58,193
S9R    842a2c0  release bars        +0.728   0.000   +0.069  0         0      1.168       58,193
S10A   bebcbb6  sign-off groups     +0.682   0.000   +0.077  n/a       n/a    1.168       58,193
S10B   192224d  slack group         +0.728   0.000   +0.073  n/a       n/a    n/a         n/a
S10C   21a9087  figures recorded    +0.728   0.000   +0.073  n/a       n/a    1.168       58,193
S10D   b9f60e5  whole sign-off      +0.728   0.000   +0.073  n/a       0      1.168       58,193
S10    adf8b16  stopped in drc      +0.728   0.000   +0.073  n/a       n/a    1.168       58,193
S10M   b28902f  mutants, coverage   n/a      n/a     n/a     n/a       n/a    n/a         n/a
S11    f3bdd10  whole sign-off      +0.728   0.000   +0.073  n/a       0      1.168       58,193
S11M   3eee5b3  mutants, coverage   n/a      n/a     n/a     n/a       n/a    n/a         n/a
S12A   f571adc  power group         n/a      n/a     n/a     0         n/a    n/a         n/a
S12B   dcd306a  power group         n/a      n/a     n/a     0         n/a    n/a         n/a
S12C   1fc377c  slack, power        +0.968   0.000   +0.056  0         n/a    n/a         n/a
S12D   1aeccc8  slack group         +0.806   0.000   +0.086  0         n/a    n/a         n/a
S12E   1591fd8  slack group         +0.890   0.000   +0.094  0         n/a    n/a         n/a
S12P   5c87185  sign-off groups     +0.890   0.000   +0.094  0         n/a    1.131       51,335
S12    e1f1a68  whole sign-off      +0.890   0.000   +0.094  0         0      1.131       51,335
S13A   e26a5f6  own bench, release  n/a      n/a     n/a     n/a       n/a    n/a         n/a
S13B   a480d43  own bench, release  n/a      n/a     n/a     n/a       n/a    n/a         n/a
S14G   e26a5f6  gates held open     n/a      n/a     n/a     n/a       n/a    n/a         n/a
S14H   a559fa3  gates held open     n/a      n/a     n/a     n/a       n/a    n/a         n/a
S14    044dfe1  CI                  n/a      n/a     n/a     n/a       n/a    n/a         n/a
S15    044dfe1  whole sign-off      +0.890   0.000   +0.094  0         0      1.131       51,335
S16    044dfe1  release bars        +0.890   0.000   +0.094  0         0      1.131       51,335
S17    9ff5c2a  grades, proofs      n/a      n/a     n/a     n/a       n/a    n/a         n/a
S18    467a289  whole sign-off      +0.890   0.000   +0.094  0         0      1.131       51,335
S18L   467a289  lock                n/a      n/a     n/a     n/a       n/a    n/a         n/a
S19    467a289  CI                  n/a      n/a     n/a     n/a       n/a    n/a         n/a
S20A   24356f1  slack, exceptions   +0.888   0.000   +0.073  0         n/a    n/a         n/a
S20B   24356f1  own layout checks   n/a      n/a     n/a     0         n/a    n/a         n/a
S20C   d414f60  figures recorded    +0.900   0.000   +0.084  0         n/a    1.136       52,155
S20    987a9b2  whole sign-off      +0.900   0.000   +0.084  0         0      1.136       52,155
S21    987a9b2  CI                  n/a      n/a     n/a     n/a       n/a    n/a         n/a
S22    f5590dd  readout probe       n/a      n/a     n/a     n/a       n/a    n/a         n/a
S23    1bb0019  readout probe       n/a      n/a     n/a     n/a       n/a    n/a         n/a
S24    79d3a13  pad-ring DRC        n/a      n/a     n/a     n/a       n/a    n/a         n/a
S25A   84bc993  kit DRC, ring       n/a      n/a     n/a     n/a       0      n/a         n/a
S25B   532d4bd  kit DRC, core       n/a      n/a     n/a     n/a       n/a    n/a         n/a
S25C   f7e67d7  kit DRC windows     n/a      n/a     n/a     n/a       n/a    n/a         n/a
S25D   f7e67d7  kit DRC faults      n/a      n/a     n/a     n/a       n/a    n/a         n/a
S25    f7e67d7  whole sign-off      +0.900   0.000   +0.084  0         0      1.136       52,155
S26    f7e67d7  CI                  n/a      n/a     n/a     n/a       n/a    n/a         n/a
=====  =======  ==================  =======  ======  ======  ========  =====  ==========  ======

R01 counts logic cells of the synthesized netlist; R02 and R03 count placed
cells, buffers, tree, decap and spare cells included. R03's slack is the
sign-off command's, on its own extraction of the routed layout (setup and
hold at every corner in both modes passed). Records: ``r01_lane_count.rst``,
``r02_first_placement.rst``, ``r03_first_route.rst``, ``s1_first_signoff.rst``.
S1's DRC markers all lie on fill shapes. S2 ran only structure, crossings,
grid, power, IR, slack and clocks (``s2_layout_recheck.rst``). R04 ran grid
and IR with the supply ports at the bond pins (``r04_supply_feed.rst``). S3's
DRC markers all lie on metal fill off the 5 nm grid (``s3_closure.rst``).
S4 stopped at the layout check, its routed utilization over the target; its
slack comes from a sign-off run of the slack group on the same layout
(``s4_hold_margin.rst``). S5 is the release run of release 1.0, SIGNOFF PASS
(``s5_release.rst``), with its timing and IR excerpts in
``s5_timing_ir.txt``. S5R is the command's release bars on the same
checkout, SIGNOFF PASS, recorded with S5. S6 is the whole run after change
C5, SIGNOFF FAIL on one TopMetal1 space marker and on the figure record
(``s6_mark_offset.rst``). S6C is the sign-off command's record option on the
same checkout (lock, design, bench, size, placement, routing, power, slack,
constrained, exceptions and goals), which wrote ``signoff.csv``. S7 stopped
in the placement stage on a congestion report that the router had not
written (``s7_congestion_report.rst``). S8 failed the figure record alone,
its setup +0.376 ns on a long net that the flow had estimated 0.37 ns faster
(``s8_setup_estimate.rst``). S8C is the record option on a build of commit
``3e478fd``, whose flow corners take sign-off's capacitance scaling; it
wrote ``signoff.csv``. S9 is the release run of release 1.1, SIGNOFF PASS
(``s9_release.rst``), with its timing and IR excerpts in ``s9_timing_ir.txt``.
S9R is the command's release bars on the same checkout, SIGNOFF PASS,
recorded with S9.
S10A to S11 are runs of release 1.2, the metal-only change C6 on the rebuilt
layout of release 1.1, whose routed layout it starts from, so no global
route is run and its overflow is n/a. S10A ran the layout and timing groups
of the sign-off command on the working tree's first patch; its setup missed
the +0.70 ns margin on the cancel strobe into lane 1. S10B ran the slack
group on the patch that reuses the start's decodes. S10C is the record option
on the patched layout, which wrote ``signoff.csv``. S10D is ``make signoff``
on a checkout of ``b9f60e5`` as a rehearsal: DRC (0 markers), LVS, IR, power
and the layout checks passed, the bench of that commit still took address
0x00C as unmapped, and the views took release 1.1's DEF, which the
``[frozen]`` check also reads, for the layout. S10 was stopped in its DRC
once that was found, since its views would have failed the same way. S10M
ran the mutant and coverage checks with the extra bench of the lane clock
gates. S11 is the release run of release 1.2, SIGNOFF PASS
(``s11_release.rst``), with its timing and IR excerpts in
``s11_timing_ir.txt``. S11M ran the same groups as S10M on commit
``3eee5b3``, whose bench adds the checks of review rows V33 and V35 and of
the DRAIN length; all passed, with the same mutant figures as S11.
S12A to S12 are runs of release 1.3, change C7 built from RTL. S12A to S12E
ran on the working tree at the named commit, which for S12B to S12E also
held the lane's slot copy that commit ``5c87185`` later took in, and for
S12C the flow settings that ``1aeccc8`` took in. S12A (lane gates) gave
50.6 mW at the workload and S12B (S4, gather and write-data gates) 49.6 mW.
S12C added the gates of the register file, engine control and readout
(41.7 mW); its shift hold was +0.056 ns on a scan link into a dump hold and
its routed utilization 55.0%. S12D sized the core for 1.09 times the
synthesized area and repaired hold to 0.12 ns. S12E mended the shift
scenes' wire scaling in the flow's hold repair and went back to a margin of
0.10 ns. S12P ran the layout, timing, equivalence, gate-level simulation
and IR groups on the layout of S12E, and then the record option, which
wrote ``signoff.csv`` (commit ``64f52d9``; 42.0 mW). S12 is the release run
of release 1.3 (``s12_release.rst``), with its timing and IR excerpts in
``s12_timing_ir.txt``.

S13A to S15 are runs of release 1.3.1, the layout of release 1.3 under the
release bars. S13A and S13B ran the sign-off command's bench, coverage and
mutant checks with the extra bench taken out of the configuration, so that
only the design's own testbench counted: release 1.3's testbench caught 25
of 30 and 17 of 20 mutants, the extended one 26 and 17, with coverage
unchanged (``s15_release.rst``, section 2). S14G held every clock gate open
on release 1.3's bench (152 caught, 3 listed power-only gates passing, 33
misses), and S14H on the extended bench with the power-only and long-count
tables of section 6.1 (154 caught, 33 passing, one not judged). S14 is CI on
a clean clone (21.0 minutes beside S15). S15 is the ``make signoff`` of
release 1.3.1, whose sign-off command failed only ``faults`` for want of
disk space, and S16 the whole sign-off command with ``--release`` again on
its build (``s15_release.rst``); the timing and IR excerpts are in
``s15_timing_ir.txt``. A first start of S15 was stopped after 25 minutes in
a slow bench build of the saturation run.


S17 to S19 are runs of release 1.3.2, the layout of release 1.3.1 with a
testbench that takes the clock grade as a parameter and with proofs of the
power-only clock gates. S17 ran the bench and the checks beside it at
8.333 ns and 6.25 ns on the RTL and the synthesized netlist, the comparison
of the bench with release 1.3.1, the grade check and the gate proofs, on
the commits named in ``s17_grades.rst``. S18 is the ``make signoff`` of
release 1.3.2 from a clean checkout (``s18_release.rst``), with its timing
and IR excerpts in ``s18_timing_ir.txt``, and S19 is CI on a clean clone of
the same commit, started once S18 had ended.

S20A to S21 are runs of release 1.3.3, release 1.3.2 with corrected timing
constraints and the layout built from them. S20A ran the flow on the
corrected bounds and the slack and exceptions groups, and S20B the own
layout checks on that layout, which failed the placement density of two
windows with a spare group in each. S20C is the record option on the
layout of ``d414f60``, whose spare groups move to emptier windows; it wrote
``signoff.csv`` (commit ``987a9b2``). S20 is the ``make signoff`` of release
1.3.3 from a clean clone beside the locked limits (``s20_release.rst``),
with its timing and IR excerpts in ``s20_timing_ir.txt`` and its layout in
``s20_routed.png``, and S21 is CI on a clean clone of the same commit,
beside S20. S22 measured the readout's dump and block cycles on the RTL
with the probe of ``tests/cases/probe`` (``s22_readout_probe.rst``); its
idle-bus launch readings were wrong in one ``clk_rd`` phase, and S23
repeated it with the launch taken at the transmitter's gated clock
(``s23_readout_probe.rst``).
S24 ran the kit's main and maximal DRC rule sets on the four sides of the
pad ring (``checks/ring_drc``): on the layout of release 1.3.3 it found
TopVia2 width and space faults (``TV2.a``, ``TV2.b``) in the 12 supply pads,
and on the layout of ``79d3a13``, which leaves out the grid's vias there,
none; it also ran the sign-off command's ``drc`` and ``lvs`` groups on that
layout (``s24_ring_drc.rst``).
S25A to S26 are runs of release 1.3.4, release 1.3.3 with the grid's
TopVia2 vias under the supply pads' own pins left out (routed DEF
``0f19af091d61``). S25A ran the kit's main and maximal DRC rule sets in the
kit's deep mode on the four sides of the pad ring of that layout, the west
side among them; S25B ran them on 16 of the 24 tiles of the core before it
was stopped; S25C judged the ``M2.c1`` markers that the deep runs reported
inside the kit's SRAM with flat runs and runs of the SRAM alone; S25D ran
the check's two failure demonstrations (``s25_release.rst``, section 1).
S25 is the ``make signoff`` of release 1.3.4 from a clean clone beside the
locked limits (``s25_release.rst``), with its timing and IR excerpts in
``s25_timing_ir.txt``, and S26 is CI on a clean clone of the same commit,
beside S25.
