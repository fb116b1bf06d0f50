.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.3 of sqm_chip
.. ---------------------------------------------------------------------------

=========================
sqm_chip release 1.3
=========================

1 Contents
==========

Release 1.3 is commit ``e1f1a68`` of the repository, built from RTL through
the whole flow. It does the work of release 1.2 for 42.0 mW at the workload,
against 73.2 mW, with the same behaviour at every port, the same register
map (``ID.VERSION`` 0x02) and the same pads on the same sides in the same
order. One ``make signoff`` from a clean checkout of that commit, run S12
(``runs/s12_release.rst``), gave SIGNOFF PASS (30 checks), with the power goal of at most
51.2 mW among the goals and the lock on the unchanged testbench.

2 Change C7
===========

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

3 Pads for the board
====================

The pads keep their sides and order, and the west pads their positions.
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

4 Rebuilding
============

Release 1.3 is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It runs the flow from synthesis to the GDS with seal ring and fill, the own
checks on the routed layout and netlist, the testbench with each clock gate
held shut, the sign-off command into ``build/signoff/sqm_chip`` and the
hand-off views into ``build/views``. The run took 121 minutes on 8
cores. Releases 1.2 (commit ``f3bdd10``) and 1.1 (commit ``842a2c0``) are
rebuilt by ``make signoff`` in a checkout of their own commits.

5 Hand-off
==========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s12_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst``
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

6 Open items
============

The items below stay open. The sign-off command judges none of them in S12.

- By the design's own testbench alone, which is what binds at the release
  bars (``signoff run --release``, not run for release 1.3), the
  mutant check catches 25 of the 30 mutants of the whole draw, one short of
  26. The testbench is locked, so no test was added to it. Survivors 1, 98
  and 102 are proved equivalent at their units (``tools/mutant_proofs``).
  Survivors 29 and 31 change the readout at the ports: a dump header's
  sequence number when an odd channel dumps in the cycle in which its even
  neighbour's dump is captured, and the header of a block whose sum
  saturates in channel 9. No run of the locked testbench makes either case.
- Review rows V38, V39 and V40 have no covering test of their own case.
  V38 and V40 are behaviour of release 1.2 that change C7 leaves as it was.
  Row V36 is covered by a proof on the register file (``make
  mask-delivery``), made after S12.
- The routed utilization (54.2%) and the placement density above lane 1's
  I memory (77.0% against 77.5%) stand close to their ceilings.
- Power (42.0 mW at the workload) and the static IR drop are typical-corner
  figures with the kit's SRAM power model and no glitch power, and are
  therefore estimates.
