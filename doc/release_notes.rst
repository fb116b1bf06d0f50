.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.3.4 of sqm_chip
.. ---------------------------------------------------------------------------

============================
sqm_chip release 1.3.4
============================

1 Contents
==========

Release 1.3.4 is release 1.3.3 (commit ``987a9b2``) with a power grid that
lays no TopVia2 via under a supply pad's own joined pin shapes, and with the
kit's main and maximal DRC rule sets run over the whole die by ``make
signoff``. Its commit is ``f7e67d7``. RTL, testbench, constraints, netlist,
placement and signal routing are those of release 1.3.3. One ``make
signoff`` from a clean clone of that commit, run S25
(``runs/s25_release.rst``), passed every own check, the kit's DRC on the
whole die among them, and gave SIGNOFF PASS with 31 checks passed under
``--release``, the lock check among them, in 148 minutes. The routed DEF's
sha256 is ``0f19af091d61``.

Software sees no change, so ``ID.VERSION`` stays 0x02, and the pads keep
their positions. The chip does the work of release 1.2 for 42.4 mW at the
workload, against 73.2 mW.

2 Power grid at the supply pads
===============================

A supply pad of the kit draws its pin on TopMetal1 and TopMetal2 and joins
the two with TopVia2 arrays of its own. Where the pin's two layers overlap
inside the pad, the power stage of release 1.3.3 laid a via array of the
grid's 1.96 um pitch across those cuts; the cuts merged and crowded each
other, which breaks the kit's ``TV2.a`` (TopVia2 width) and ``TV2.b``
(TopVia2 space) in all 12 supply pads of release 1.3.3's GDS (run S24A).
The power stage now removes every TopVia2 via that lies under the pad's pin
shapes of its own net on both layers, since the pin joins them by itself:
18 vias. The routed DEF's components and signal nets are unchanged; its
special nets lose those 18 vias (sha256 ``0f19af091d61``, against
``04556e947a79``). Release 1.3.3's GDS should not be used.

3 The kit's DRC on the whole die
================================

The sign-off command runs the kit's main rule set on this die, leaves the
maximal rule set out above 10,000 cells, and takes the pads and macros as
black boxes. ``make kit-drc``, which ``make signoff`` runs beside it, runs
the kit's ``run_drc.py`` with both rule sets on the whole final GDS: each
side of the pad ring and 24 tiles of the core, each cut with a 30 um halo
and run in the kit's deep mode with the pads', macros' and cells' own
shapes in place. Any marker fails it, and so does a part whose 37 main
tables and maximal rule set did not all finish. The deep runs report
``M2.c1`` (Metal2 end-cap enclosure of Via1) at two Via1 cuts in each row
decoder of four of the eight SRAMs, where flat runs and runs of the kit's
SRAM alone make none; a marker that a deep run reports inside a cell of
the kit therefore counts when a flat run of a clipped window around it
makes it too. Each
part's failure demonstration plants faults in a copy of the GDS: a via
array over a supply pad's own cuts, and Metal3 faults of both rule sets in
the core (``checks/README.rst``, section 12).

4 Constraints (release 1.3.3)
==============================

The exception on the sample FIFO words said that a word is written a full
``adc_clk`` cycle before the pointer that releases it. ``sample_fifo.sv``
writes both at the same edge, so the word must reach the sample registers
within two ``clk`` periods of that edge, less their setup and the clock
skew between storage and pointer and between the first synchronizer stage
and the sample registers. The old bound of 16.0 ns left 0.3 to 0.6 ns of
the 16.67 ns for those, and at 6.25 ns it would exceed two periods. The
bound is now one ``clk`` period, read from the clock in the SDC, so the
check adds the setup and the other period covers the skew at any period.
The Gray pointer, ``rst_n`` and ``ring_load`` bounds, which counted in
``clk`` periods with fixed figures, also take the period from the clock,
and the reasons of the ring command and response bounds now state their
real leads. In S20C the worst FIFO word path arrives 2.628 ns after its
``adc_clk`` edge, with 0.336 ns of setup, against 8.333 ns. The clock
reaches storage and write pointer 1.58 to 1.81 ns after its edge at the
pin (early and late), and the first synchronizer stage and the sample
registers 2.37 to 2.71 ns after it, so the two skew terms add up to about
0.5 ns (an own timing report on S20C's parasitics at the slow corner,
not a check of the sign-off command).

Synthesis reads these bounds, so the netlist changed (35,963 cells by the
sign-off command's count, against 35,974) and the layout with it. In the
new layout a spare group sat in each of the two densest 100 um windows of
the lane bands, which then held 78.0% of their free area against the own
check's limit of 77.5%. The global-route stage now moves each spare group,
up to 50 um and as far as the flops that only it covers allow, to the spot
whose window ends least full; the densest window then holds 76.2%.

5 Documents (release 1.3.3)
===========================

The documents were compared with the RTL at the ports, and the following
statements were corrected, each derived from the RTL where it gives a
figure: the wait of a prompt dump behind histogram blocks (at most 9.8 us,
not one block), the phase wander that the FIFO absorbs (at least four and
a half sample periods, 150 ns, and up to five and a half at the most
favourable phase, not seven), the updates of bins 32 to 39, the ``clk`` side of a
ring command (14 cycles, so a ``clk`` of 70 MHz or more), the reset tables,
and unstated cycles: when ``RUN``, ``INT_LEN`` and ``DUMP_EN`` writes
still count, when READOUT ends and ``FRAME_COUNT`` counts, how long before
its packet ``DUMP_PENDING`` clears, the holding flag of the ring stage, the
allowed ``clk`` rates, ``STATUS.INTEGRATING`` and ``STATE`` during resets.

6 Testbench at any clock grade (release 1.3.2)
==============================================

A faster speed grade comes next, with ``clk`` at 160 MHz (6.25 ns), the
sample port at 40 Msps and the readout clock still ``clk``/2. The testbench
now takes the ``clk`` period from ``+period_ns`` and derives from it the slot
of four ``clk`` cycles, the full sample rate and the readout period. Case
scripts state sample periods and the waits that follow ``clk`` in
millionths of a slot, so a case means the same at every grade, and only the
ring clock (10 MHz), ``adc_clk`` pauses, reset widths and time-outs stay in
ns. The generator writes one case set per grade (``tests/cases/clk_8333ps``
and ``clk_6250ps``), each stating its period, and the bench stops with BENCH
FAIL when it has no set for its period or the set states another.
``FIGURE sustained_msps`` is now measured as the issued samples over the
time between the first and last ``adc_clk`` edge of the window: 30.001 Msps
at 8.333 ns and 40.000 Msps at 6.25 ns. The checks beside the bench take the
grade through ``PERIOD_NS``.

At 8.333 ns every run gives the verdict of release 1.3.1, and ``make
bench-compare`` lists each of the 49 INFO and FIGURE lines of 283 that
differ with its reason (``runs/s17_grades.rst``). The full-rate stream now
runs at exactly four ``clk`` periods (33.332 ns), where release 1.3.1
rounded it to 33.336 ns, and the waits of 3 us and 20 us became whole
numbers of slots, which moves absolute times and clk edge numbers without
changing a checked value. At 6.25 ns every bench run, the saturation run and
the gates held shut and open pass on the RTL, and the bench runs and the
saturation run on the synthesized netlist (S17). The timing of that grade is
not part of this release.

7 Power-only gates proved (release 1.3.2)
=========================================

``make gate-proofs`` proves 32 of the 33 power-only gates of
specification section 6.1 formally, from reset and without a bound: the
gate's unit has the same outputs in every cycle with the gate held open.
Each unit's job fails on a gate of that unit that is not power-only
(``make gate-proofs-test``). The lane gate's proof assumes that
``lane_clk_en`` stays 1 for three cycles after a readout read reaches a
lane, which a second job proves on the engine control, readout and
transmitter with the lanes' gather path. ``u_cg_command`` needs the ring
stage and the ``ring_load`` time, and its job did not converge in 26
minutes, so it is judged by the bench runs alone. The same lane job proves
mutant 11 (lane 1's gate held open in functional mode) equivalent.

8 Verification figures
======================

The table below compares the own bench at the release bars in release
1.3.3 (S20) and release 1.3.4 (S25). The RTL, testbench and netlist are the
same.

=====================================  ==============  ==============
Figure                                 Release 1.3.3   Release 1.3.4
=====================================  ==============  ==============
Mutants of the whole draw caught       26 of 30        26 of 30
Control mutants caught                 17 of 20        17 of 20
Lines and branches covered             99.3%, 98.0%    99.3%, 98.0%
Planted faults caught                  7 of 7          7 of 7
``FIGURE sustained_msps``              30.001          30.001
Worst setup, worst hold                +0.900, +0.084  +0.900, +0.084
                                       ns              ns
Power at the workload                  42.4 mW         42.4 mW
Static IR drop, VDD                    0.1898%         0.1895%
=====================================  ==============  ==============

Release 1.3.1 added cases for the design review's open rows and for the
mutant survivors that changed a port: a run can go on with further cases
(``+then=``), ``exact_cycles`` makes the dump collision of mutant 29 in every
lane, and ``make saturation`` drives two bin words to both limits (mutant
31). Each case has a planted fault in ``tests/cases/faults``.

9 Change C7 (release 1.3)
=========================

Every register bank that keeps its value in most cycles has a clock gate of
its own, the kit's latch-based gate behind ``clock_gate``, with an enable
that is a register or a decode of registers on its own clock and
``scan_en`` as its test enable (specification section 6.1). The banks take
their data directly, without the hold multiplexers of release 1.2. The
channel state and the prompt sums stay in place, each channel's entry
clocked only in its own slot, instead of rotating every cycle. The table
below gives the power by class in S11 (release 1.2) and S12.

====================  ========  ========
Class                 S11 mW    S12 mW
====================  ========  ========
Flip-flops            43.46     16.07
Clock gates           0.02      0.37
Clock tree buffers    13.59     6.10
Pads                  12.22     12.23
SRAMs                 0.81      0.79
Other logic           3.11      6.44
Total                 73.21     42.00
====================  ========  ========

The synthesized cell count falls from 45,035 to 35,974, and the die from
3.10 x 2.70 mm to 3.07 x 2.70 mm.

10 Pads for the board
=====================

Release 1.3.1 moves no pad. Against release 1.2, the pads keep their sides
and order, and the west pads their positions.
The die is 30 um narrower, so every east pad moves 30 um west, and the south
and north pads, spread evenly along the shorter sides, move as listed below
(bond pin centres, ``doc/pins.rst``). The y coordinates do not change.

=====  =====  ================  ==========  ==========
No.    Side   Pad               x, 1.2 um   x, 1.3 um
=====  =====  ================  ==========  ==========
23     south  ``VSS``           449.0       447.0
24     south  ``IOVDD``         618.0       614.0
25     south  ``test_mode``     788.0       782.0
26     south  ``scan_en``       957.0       949.0
27     south  ``ring_load``     1126.0      1116.0
28     south  ``ring_din``      1295.0      1283.0
29     south  ``ring_clk``      1465.0      1451.0
30     south  ``VDD``           1634.0      1618.0
31     south  ``clk``           1803.0      1785.0
32     south  ``rst_n``         1973.0      1953.0
33     south  ``epoch``         2142.0      2120.0
34     south  ``ring_dout``     2312.0      2288.0
35     south  ``IOVSS``         2481.0      2455.0
36     south  ``VSS``           2650.0      2622.0
62     north  ``VSS``           2312.0      2288.0
63     north  ``VDD``           1804.0      1786.0
64     north  ``VSS``           1296.0      1284.0
65     north  ``VDD``           788.0       782.0
=====  =====  ================  ==========  ==========

11 Rebuilding
=============

Release 1.3.4 is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It first checks that the file system holds 60 GB free (15 GB for ``build``
and 45 GB for the copies of the planted faults in ``/var/tmp``) and stops
with the figure otherwise. It then runs the flow from synthesis to the GDS
with seal ring and fill, and in four slots the own checks on the routed
layout and netlist with their failure demonstrations, the gate proofs, the
log comparison with release 1.3.1 and the runs at 6.25 ns, the sign-off
command with ``--release`` into ``build/signoff/sqm_chip``, its planted
faults included, and the kit's DRC on the whole die with its two failure
demonstrations; then the hand-off views into ``build/views``. S25 took
148 minutes.
The checkout should lie where the sign-off command finds the locked
limits, or its lock check has nothing to compare and reports N/A. Releases
1.3.3 (commit ``987a9b2``), 1.3.2 (``467a289``), 1.3.1 (``044dfe1``), 1.3
(``e1f1a68``), 1.2 (``f3bdd10``) and 1.1 (``842a2c0``) are built by ``make
signoff`` in a checkout of their own commits, as in their release runs S20,
S18, S15, S12, S11 and S9. Releases 1.3.3 to 1.3.1 run the sign-off command
with ``--release``, release 1.3 without it, and release 1.2 rebuilds
release 1.1 first and applies its metal-only change (the targets of
``eco.mk``, which neither CI nor release 1.3.4's ``make signoff`` calls).
Those runs were not repeated for release 1.3.4.

12 Hand-off
===========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s25_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst``
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

13 Open items
=============

The items below stay open. The sign-off command judges none of them.

- The kit's DRC runs deep and does not count the ``M2.c1`` markers that
  its deep runs report inside the kit's SRAM row decoders, since flat runs
  of their windows make none (runs S25A to S25C). The density rules are
  judged by the sign-off command alone, whose DRC leaves the maximal rule
  set out on this die and takes the pads and macros as black boxes.
- Mutant 31 is caught only by the saturation run beside the bench, and
  mutants 5 and 105, which hold ``lane_clk_en`` at 1 and answer a NOW read
  a few cycles sooner inside the chip, have no proof, so the sign-off
  command counts them as survivors, with 1, 98, 102 and 11, whose proofs
  it does not read.
- ``u_cg_command`` has no proof, and the readout fact under the lane gate's
  proof was not seen to fail on a planted fault, because its
  counterexamples lie deeper than the time given to them.
- ``u_cg_frame_count`` held open shows only after 65,536 frames, which no
  run reaches and no proof was set up for.
- On release 1.3.2's netlist at 6.25 ns (S17), the gate-open check ran the
  33 power-only gates (all passing) and 42 others (all failing a run, as
  they must) before it was stopped; 113 gates were held open at 6.25 ns on
  the RTL only. Neither gate check ran at 6.25 ns on the netlist of
  releases 1.3.3 and 1.3.4.
- The timing of the 6.25 ns grade is not part of this release, though the
  crossing bounds of the constraints now follow the ``clk`` period.
- CI took 33.5 minutes beside S25 (S26), 30.4 minutes beside S20 (S21),
  43.7 minutes on a quiet machine for release 1.3.2 (S19) and 21.0
  minutes for release 1.3.1. In S19 the sign-off command's own builds of
  the testbench took about 24 minutes; in S21 its bench check ended after
  9. The cause of the spread was not found.
- The routed utilization (54.4% of 55%) and the densest placement window
  (76.2% of 77.5%) stand close to their ceilings.
- Power (42.4 mW at the workload) and the static IR drop are typical-corner
  figures with the kit's SRAM power model and no glitch power, and are
  therefore estimates.
