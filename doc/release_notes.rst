.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.3.1 of sqm_chip
.. ---------------------------------------------------------------------------

===========================
sqm_chip release 1.3.1
===========================

1 Contents
==========

Release 1.3.1 is the layout of release 1.3 signed off under the release
bars. Its commit is ``044dfe1``, whose RTL, constraints, flow and pin table
equal those of release 1.3 (``e1f1a68``), so the routed layout is the same
(the routed DEF has S12's sha256, ``2c66124bc91f``). The design's own testbench has new cases for the open review rows
and the two mutant survivors that changed a port, and new own checks hold
every clock gate open, run the saturation case and read the clock-gate
enable timing. One ``make signoff`` from a clean checkout of that commit,
run S15 (``runs/s15_release.rst``), passed every own check and view, and
its sign-off command failed only the ``faults`` check, whose copies filled
the disk. The whole sign-off command with ``--release``, run again on S15's
build (S16), gave SIGNOFF PASS with 31 checks passed.

Release 1.3 does the work of release 1.2 for 42.0 mW at the workload,
against 73.2 mW, with the same behaviour at every port, the same register
map (``ID.VERSION`` 0x02) and the same pads on the same sides in the same
order. Software sees no change in release 1.3.1, so ``ID.VERSION`` stays
0x02.

2 Verification closure
======================

The bench keeps its twelve runs. A run can go on with further cases in the
same simulation, each from a pin reset, so ``loads``, ``epoch_readout`` and
``overflow`` go on with the cases ``now_pending`` (review row V39),
``readout_stop`` (V40) and ``sample_gaps`` (V42), and ``exact_cycles``
goes on with the start of a frame and of a dump from an idle bus (V38) and
with the dump collision that mutant 29 needs, in every lane with the bus
idle and busy. The saturation run (mutant 31) drives two bin words to both
limits of their sums over 1,400,000 samples; it is too long for the bench
and runs beside it in ``make saturation``. Each case has a planted fault
(``tests/cases/faults``) that the sign-off command plants in a copy and
that must fail its run.

The interface now states the start cycle of a dump from an idle bus: the
``clk_rd`` edge that ends cycle ``M + 8``, or ``M + 9``, where ``M`` is the
channel's S0 cycle with the sample at which it wraps. This is the behaviour
of releases 1.2 and 1.3.

``make gate-open`` holds every clock gate open in turn (review row V41).
Section 6.1 of the specification lists the 33 gates for which that changes
power only, each with its reason, and the long-count gates; every other gate
makes a run fail. ``make gate-enable`` gives the worst setup and hold at the
enable of every gate cell in each mode and corner (V43). The table below
compares the own bench at the release bars before and after.

=====================================  ==============  ==============
Figure                                 Release 1.3     Release 1.3.1
=====================================  ==============  ==============
Mutants of the whole draw caught       25 of 30        26 of 30
Control mutants caught                 17 of 20        17 of 20
Lines and branches covered             99.3%, 98.0%    99.3%, 98.0%
=====================================  ==============  ==============

3 Change C7 (release 1.3)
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

4 Pads for the board
====================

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

5 Rebuilding
============

Release 1.3.1 is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It runs the flow from synthesis to the GDS with seal ring and fill, and
beside the GDS the own checks on the routed layout and netlist, the
saturation run, the gates held shut and held open and the load-mask proof,
each with its failure demonstration; then the sign-off command with
``--release`` into ``build/signoff/sqm_chip``, its planted faults included,
the gate-enable timing and the hand-off views into ``build/views``. S15
took 96 minutes. Releases 1.3 (commit ``e1f1a68``), 1.2 (``f3bdd10``)
and 1.1 (``842a2c0``) are built by ``make signoff`` in a checkout of their
own commits, as in their release runs S12, S11 and S9; release 1.3's command
runs the sign-off command without ``--release``, and release 1.2's rebuilds
release 1.1 first and applies its metal-only change. Those runs were not
repeated for release 1.3.1.

6 Hand-off
==========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s15_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst``
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

7 Open items
============

The items below stay open. The sign-off command judges none of them.

- Mutant 31 (the saturation flag of channel 9) is caught only by the
  saturation run beside the bench, which is too long for the bench, so the
  sign-off command counts it as a survivor. Survivors 5, 11 and 105 hold the
  lane gates open, which the specification lists as power-only and
  ``make gate-open`` passes; no proof of them was run.
- ``u_cg_frame_count`` held open shows only after 65,536 frames, which no
  run reaches, so ``make gate-open`` lists it as not judged.
- The start cycle of a dump from an idle bus (``M + 8`` or ``M + 9``) was
  stated from the behaviour of the design, which the run measured, and not
  derived from the sequencer's stages.
- The routed utilization (54.2%) and the placement density above lane 1's
  I memory (77.0% against 77.5%) stand close to their ceilings.
- Power (42.0 mW at the workload) and the static IR drop are typical-corner
  figures with the kit's SRAM power model and no glitch power, and are
  therefore estimates.
