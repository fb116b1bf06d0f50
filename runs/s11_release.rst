.. ---------------------------------------------------------------------------
.. s11_release.rst : whole sign-off run S11 of release 1.2
.. ---------------------------------------------------------------------------

S11 Whole sign-off of release 1.2
=================================

S11 is one ``make signoff`` from a clean checkout of commit ``f3bdd10``
with an empty build folder. It rebuilt release 1.1 from commit ``842a2c0``
with that commit's own flow, found the routed DEF with the sha256 that S9
read (``a35a5985c9d1``), put change C6 onto the spare cells of that
database, routed the touched nets again, streamed the GDS with seal ring and
fill, and ran every own check, the sign-off command with the ``[frozen]``
table and the hand-off views. It took 87 minutes. The verdict was
SIGNOFF PASS, with 31 checks passed and the
rebuilt start, the mask comparison, every own check and every view passed.

The group lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  grid         11 of 11 items passed, 129 s
    PASS  crossings    13 of 13 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  corners      12 of 12 items passed, 224 s
    PASS  macros       7 of 7 items passed, 224 s
    PASS  slack        42 of 42 items passed, 227 s
    PASS  frozen       9 of 9 items passed, 291 s
    PASS  bench        17 of 17 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 327 s
    PASS  constrained  19 of 19 items passed, 327 s
    PASS  sdc          22 of 22 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  power        5 of 5 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1397 s
    PASS  lvs          23 of 23 items passed, 1770 s
    PASS  gatesim      24 of 24 items passed, 1916 s
    PASS  mutants      2 of 2 items passed, 2192 s
    PASS  drc          3 of 3 items passed, 3644 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 31 passed; not applicable: rebuilt, levels, faults

1 The change on the routed chip
-------------------------------

The new RTL was synthesized first. The registers whose next state change C6
alters are the 16 armed flags of the lanes, bits 0 and 1 of the registered
verdict, the registered write flag and bits 8 and 9 of the registered read
value. Their fan-in cones hold 190 distinct gates in the synthesis of
release 1.1 and 217 in that of the changed RTL. The 525 operand registers of
the lanes' S0 stage read the armed flags' next value and change with them.
The change itself needs, per channel, the armed flag's next value cleared by
the cancel strobe and its mask bit (one a21oi), the strobe decoded from the
registers of the command sequencer (11 literals), the verdict of address
0x00C turned from UNMAPPED to DONE or NOT_EXECUTED, and the two version bits.
``flow/eco_patch.py`` maps that onto 47 spare gates of 16 groups. It reads
six nets of the start database whose function it checks first (the decode
step with a global address, address 0x000 with it, the two valid operations,
address bits 3:2, the engine reset), and it matches the 16 lane gates to the
a21oi spares so that the farthest stands as near as it can.

The spare cells used, by type and by group, are listed below, from
``build/eco/reports/eco_patch.txt``.

================  =====  ================================================
Type              Used   Groups
================  =====  ================================================
sg13g2_a21oi_2    16     25 26 27 30 32 33 34 35 37 38 39 41 43 47 49 52
sg13g2_nand2_2    9      26 26 30 30 34 34 38 38 41
sg13g2_nor2_2     8      26 30 30 34 34 38 38 41
sg13g2_inv_4      6      30 33 34 37 39 43
sg13g2_buf_8      3      33 34 35
sg13g2_xor2_1     3      34 35 41
sg13g2_mux2_2     2      30 34
================  =====  ================================================

No cell was added, removed, moved or resized (the ECO stage counts them
against the start, and ``frozen`` found 0 of each). The 47 used spares left
their tie cells (103 inputs on logic), and the other 2,043 spare inputs stay
tied. The 141 nets that the patch connects lost their wires and were routed
again; every other net was held as special wiring while the router ran, so
no other net's wires moved (``frozen`` counts 141 nets rerouted). The
router and antenna checks found 0 violations.

The spare groups still cover every flop within 200 um, but the groups that
no change has used do not: 58 of the 74 are unused, and the flop farthest
from one of them lies 376.8 um away, in lane 2's channel state. The change
sits at the armed flags in the middle of the core, and the spare mix holds
one a21oi a group, so 16 neighbouring groups were needed.

2 Masks that change
-------------------

``flow/gds_masks.py`` compared the GDS of the rebuilt release 1.1 with that
of release 1.2, layer by layer (``build/eco/reports/masks.txt``). Eight masks
change, Metal2 to Metal5 and Via1 to Via4, with their metal fill. Every
front-end layer, Metal1, the contacts, the pads' and seal ring's own layers
and TopMetal1, TopMetal2, TopVia1 and TopVia2 with their fill are identical,
and the check fails if one of the 27 frozen layers differs. The same script
found the rebuilt release 1.1 GDS identical, layer by layer, to the GDS of
run S9.

==============  ===========  ===========  ============  ==============
Layer           Shapes 1.1   Shapes 1.2   XOR polygons  XOR area um2
==============  ===========  ===========  ============  ==============
Metal2          3,623,406    3,623,510    640           351.6
Metal2 fill     689,421      689,567      732           1,523.1
Via1            2,587,058    2,587,101    325           9.1
Metal3          1,367,763    1,368,386    567           547.2
Metal3 fill     419,917      420,103      1,490         3,377.4
Via2            1,520,279    1,520,413    698           24.1
Metal4          183,110      184,659      547           3,112.3
Metal4 fill     370,863      369,888      3,143         10,358.2
Via3            861,579      861,902      485           17.5
Metal5          35,927       36,936       285           2,919.0
Metal5 fill     522,787      521,559      11,074        23,858.3
Via4            504,609      505,212      637           23.0
==============  ===========  ===========  ============  ==============

3 Before and after
------------------

The table compares S11 with S9, the release run of release 1.1. The worst
setup path is still release 1.1's lane 0 SRAM read; the worst path through
the change, the cancel strobe into lane 1, has more slack. Power rose by
1.5 mW with the patched netlist's activity on the workload. The mutant
figures count the extra bench of the lane clock gates; by the design's own
bench alone, which binds at a release, they stay 93.3% and 85.0%.

===============================  ===============  ===============
Figure                           S9 (1.1)         S11 (1.2)
===============================  ===============  ===============
Synthesized cells                45,091           45,035
Placed cells                     58,193           58,193
Setup slack, worst               +0.728 ns        +0.728 ns
Hold slack, fast, func / shift   +0.104 / +0.069  +0.107 / +0.073
Static IR drop, VDD / VSS        0.376% / 0.333%  0.383% / 0.339%
Power at the workload            71.7 mW          73.2 mW
DRC markers                      0                0
LVS                              clean            clean
Mutants, all / control           93.3% / 85.0%    96.7% / 90.0%
Coverage, lines / branches       99.2% / 97.7%    99.2% / 97.7%
===============================  ===============  ===============

4 Runs on the way
-----------------

The first patch read +0.682 ns of setup at sign-off (run S10A, groups of the
sign-off command on the patched layout of the working tree), on the cancel
strobe into lane 1: command bit 35 carried 129 fF and a lane gate stood
330 um from its flag. The flow's own timing had estimated that path 0.4 ns
better, since its extraction is not scaled to sign-off's corners. The patch
then took the start's own decodes of address 0x000 and of address bits 3:2,
so that bit 35 feeds one new gate, and matched the lane gates to spares by
bottleneck assignment. Run S10B, the slack group on that patch, read
+0.728 ns, release 1.1's own SRAM read path. Holding the untouched nets as
special wiring cost the new wires detours at first (+0.34 ns in the flow's
estimate), which strobe buffers of their own and gates placed by their
drivers recovered. Run S10C wrote the figures of the patched layout into
``signoff.csv`` with the record option.

S10D, ``make signoff`` on a checkout of ``b9f60e5``, rehearsed the whole
run while the testbench was being extended. DRC (0 markers, the kit's extra
rules included), LVS, IR, power and every layout check passed on the
patched layout; the bench of that commit still took address 0x00C as
unmapped, and the views stopped on::

    views: the run build/signoff/sqm_chip timed build/base/src/build/flow/10_route.def
    with sha256 a35a5985c9d1, but build/eco/12_eco.def has 46059d8b1b65

The run's inputs hold the ``[frozen]`` start as well as the patched DEF,
and the views took every DEF among them for the layout. They now find the
layout by its path (commit ``f3bdd10``), and on S10D's run they then
passed. S10, the first whole run from a clean checkout (``adf8b16``), was
stopped in its DRC for the same reason; every check before it had passed.
S10M ran the mutant and coverage checks with the extra bench of the lane
clock gates (``b28902f``): 96.7% of all mutants and 90.0% of the control
mutants were caught, mutants 5 and 102 among them.

The stricter copy of the kit's antenna deck (per the sign-off command's
closing notes) found 0 markers on the GDS of S9 (38 minutes) and 0 on the
GDS of the patched layout (32 minutes), whose layers equal those of S11's
GDS. It is no check of the project.

5 Not checked
-------------

The extra bench that judges the lane clock gates counts for the mutant
check but not at a release, since it binds a probe into the design. The
bench checks of review rows V33 and V35 and of the DRAIN length came in
commit ``3eee5b3``, after the release commit, and ran in S11M (lock,
design, bench, coverage and mutants on that commit, all passed), not in
S11. The survivors of S11's draw, mutants 2, 95 and 97, are proved
equivalent by ``tools/mutant_proofs`` (97 since commit ``3570d9c``), and S11
caught 5 and 102 with the extra bench. Power and IR drop are typical-corner
figures and therefore estimates. Timing and IR excerpts of S11 are in
``s11_timing_ir.txt``.
