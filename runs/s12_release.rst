.. ---------------------------------------------------------------------------
.. s12_release.rst : whole sign-off run S12 of release 1.3
.. ---------------------------------------------------------------------------

S12 Whole sign-off of release 1.3
=================================

S12 is one ``make signoff`` from a clean checkout of commit ``e1f1a68``
with an empty build folder. It synthesized the RTL of release 1.3, took it
through the flow to a routed layout and a GDS with seal ring and fill, and
ran every own check, the clock gates held shut, the sign-off command and
the hand-off views. It took 121 minutes. The verdict was SIGNOFF PASS,
with 30 checks passed, the power goal among them (41.997 mW, at most 51.2),
and ``make signoff`` ended with status 0, so every own check, each failure
demonstration, the gate-shut check (188 gates caught) and every view passed
too. The routed DEF has the same sha256 (``2c66124bc91f``) as the build of
the working tree on which the figures were recorded (S12P).

The group lines of the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  grid         11 of 11 items passed, 282 s
    PASS  crossings    13 of 13 items passed, 290 s
    PASS  bench        17 of 17 items passed, 490 s
    PASS  macros       7 of 7 items passed, 544 s
    PASS  routing      6 of 6 items passed, 670 s
    PASS  coverage     3 of 3 items passed, 776 s
    PASS  parasitics   3 of 3 items passed, 803 s
    PASS  electrical   19 of 19 items passed, 803 s
    PASS  slack        42 of 42 items passed, 805 s
    PASS  corners      12 of 12 items passed, 805 s
    PASS  power        5 of 5 items passed, 1114 s
    PASS  constrained  19 of 19 items passed, 1317 s
    PASS  clocks       16 of 16 items passed, 1317 s
    PASS  exceptions   3 of 3 items passed, 1318 s
    PASS  sdc          22 of 22 items passed, 1318 s
    PASS  rtl          6 of 6 items passed, 1594 s
    PASS  lvs          23 of 23 items passed, 2037 s
    PASS  ir           2 of 2 items passed, 2163 s
    PASS  gatesim      24 of 24 items passed, 3120 s
    PASS  mutants      2 of 2 items passed, 3455 s
    PASS  drc          3 of 3 items passed, 4905 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

1 Power
-------

The power check computes the power on the routed netlist with the
activity of the locked testbench's ``workload`` run over its whole length,
at the typical corner. The tables below give S11, the release run of
release 1.2, beside S12, from the check's instance table
(``flow/power_table.py``). Clock tree buffers are the cells that the tree
builder adds. The bank table counts flip-flops only.

====================  =========  ========  =========  ========
Class                 S11 cells  S11 mW    S12 cells  S12 mW
====================  =========  ========  =========  ========
Flip-flops            11,734     43.46     11,796     16.07
Clock gates           5          0.02      188        0.37
Clock tree buffers    1,947      13.59     2,447      6.10
Pads                  65         12.22     65         12.23
SRAMs                 8          0.81      8          0.79
Other logic           141,922    3.11      129,134    6.44
Total                            73.21                42.00
====================  =========  ========  =========  ========

================================  =========  =======  =========  =======
Flip-flop bank                    S11 flops  S11 mW   S12 flops  S12 mW
================================  =========  =======  =========  =======
Channel shadows                   2,512      12.35    2,512      0.00
Channel state                     2,512      8.11     2,512      3.28
Prompt sums                       1,024      3.20     1,024      1.38
Prompt dump holds                 1,024      1.94     1,024      0.05
S0 operand registers              516        2.97     516        3.12
Histogram pipeline                1,460      4.72     1,460      3.93
Lane input and stages             608        2.37     616        1.91
Readout                           704        3.21     704        0.60
Register file and engine control  696        3.38     698        0.42
Other flip-flops                  678        1.21     730        1.37
================================  =========  =======  =========  =======

The saving expected of each part was derived before it was built, at about
4 uW for a flip-flop whose clock stops and 1.2 uW more for its share of the
tree, and is compared below with the bank's measured change. The tree's
share is not split by bank in the instance table, so the measured column
holds the flip-flops alone.

=================================  ==============  ==================  =============
Part                               Expected, mW    Measured bank, mW   Runs
=================================  ==============  ==================  =============
Shadow fields, 80 gates            12.4 + 3.0      -12.35              S12A
Channel entries in place           6.1 + 2.3       -4.83               S12A
Prompt sums in place               2.4 + 0.9       -1.82               S12A
Dump holds, 16 gates               1.9 + 1.2       -1.89               S12A
S4 word and gather word            1.5             -0.79               S12B
Shadow write data stage            0.5             -0.46               S12B
Register file, engine control      3.1             -2.96               S12C
Readout                            2.3 to 2.5      -2.61               S12C
=================================  ==============  ==================  =============

The entries keep their flip-flops clocked one cycle in four, and reading
them in place takes a four-way select of 157 bits for the next S0 and of
39 bits for the current one in each lane, whose outputs change every cycle.
That is most of the rise of the other logic (3.11 to 6.44 mW), so the change
in place saves about 4.8 mW in the bank and gives back about 3 mW in the
selects. The clock tree falls from 13.59 to 6.10 mW with the stopped
branches. The pads, which drive the readout bus into 10 pF, are unchanged
at 12.2 mW and are now 29% of the total.

2 Cells, die and layout
-----------------------

The table compares the layout of S12 with that of S11.

===============================  ===============  ===============
Figure                           S11              S12
===============================  ===============  ===============
Synthesized cells                45,035           35,974
Clock gates                      5                188
Scan flip-flops in chains        11,584           11,652
Scan chains                      1,448 to 1,449   1,456 to 1,458
Die                              3.10 x 2.70 mm   3.07 x 2.70 mm
Die area                         8,370,000 um2    8,289,000 um2
Free area                        2.095 mm2        2.043 mm2
Utilization, placed              52.2%            50.9%
Utilization, routed (logic)      54.7%            54.2%
Spare groups, cells, share       74, 1,350, 1.9%  72, 1,296, 2.0%
Farthest flop from a group       179.5 um         186.5 um
Decap share                      4.52%            4.46%
===============================  ===============  ===============

The hold multiplexers that the gates replace were most of the 8,798 a22oi
cells of release 1.2, so the synthesized cell count falls by 20%. The die
narrows by 30 um, since the core is sized from the cell area and the height
stays that of the three tiles of the west column. Every pad keeps its side
and order. The east pads move 30 um west, and the south and north pads 2 to
28 um west along the shorter sides (``doc/pins.rst``).

.. image:: routed.png

3 Worst paths of each mode
--------------------------

The worst path of each check, mode and corner in S12 is listed below.

======  =====  ======  =========  ================================================================
Check   Mode   Corner  Slack ns   Path
======  =====  ======  =========  ================================================================
setup   func   slow    +0.890     ``u_lane2.u_ram_i`` DOUT[31] to ``u_lane2.u_hist.capture_i[31]``
hold    func   fast    +0.094     ``u_lane1.u_hist.capture_addr[1]`` to ``u_lane1.u_hist.sum_addr[1]``
setup   shift  slow    +4.156     ``adc_i[0]`` to ``u_lane0.u_hist.wr_data_i[26]`` (scan input)
hold    shift  fast    +0.094     ``u_lane1.u_hist.capture_addr[1]`` to ``u_lane1.u_hist.sum_addr[1]``
======  =====  ======  =========  ================================================================

The worst hold of both modes is a path between two gated branches of lane
1, from the S3 capture behind the lane gate to the S4 word behind its own
gate. The scan links, which set the shift-mode hold of releases 1.1 and 1.2
(+0.069 and +0.073 ns), are no longer the worst: the flow's hold repair had
taken the shift scenes with the slow corner's wire capacitance at the tree
and with no scaling at global route, where sign-off takes 0.88 at the fast
corner, and so left links between clock branches up to 0.03 ns short of its
margin. With the scenes scaled, and the stitching that keeps links within
one branch where it can, the repair sees them as sign-off does.

4 Runs leading here
-------------------

S12A to S12E ran the power or slack group of the sign-off command on the
layout of the working tree at the commits named in ``runs.rst``. S12A had
the lane gates of commit ``f571adc`` (50.6 mW) and S12B added the S4,
gather and write-data gates and the lane's slot copy (49.6 mW). S12C added
the 43 gates of the register file, engine control and readout (41.7 mW);
its shift-mode hold was +0.056 ns on a scan link into a dump hold, and its
routed utilization 55.0%, on the ceiling. S12D sized the core for 1.09
times the synthesized area and repaired hold to 0.12 ns (+0.806 ns setup,
+0.086 ns hold). S12E is the layout of the release, with the shift scenes'
scaling mended and the hold margin back at 0.10 ns. S12P ran the layout,
timing, equivalence, gate-level simulation and IR groups on it, and the
record option then wrote ``signoff.csv``.

Global routing left one gcell over capacity on Metal3 or Metal2 beside an
SRAM in three layouts of the wider core with the layer adjustments of
release 1.2 (0.50), and routes with none at 0.45 on both layers.

5 Not checked or open
---------------------

- By the design's own testbench alone, which is what binds at the release
  bars (``signoff run --release``, not run for release 1.3), the
  mutant check catches 25 of 30 mutants of the whole draw, one short of 26.
  The extra bench of the lane gates catches two more, so the check passes
  in this run (27 of 30 and 2 proved equivalent; control 18 of 20).
  Survivors 1, 98 and 102 are proved equivalent at their units
  (``tools/mutant_proofs``). Survivors 29 and 31 change the readout at the
  ports: a dump header's sequence number when an odd channel dumps in the
  cycle in which its even neighbour's dump is captured, and the header of a
  block whose sum saturates in channel 9, which takes an integration of
  about 1.4 million samples. No run of the locked testbench makes either.
- The release run does not judge the design review rows that are none
  (open) in ``doc/design_review.rst`` (V38, V39, V40 in part). Row V36 was
  covered after S12 by the proof of ``make mask-delivery`` (commit
  ``263fb3a``), which the release run did not include.
- Power and IR drop are typical-corner figures without glitch power, so
  they are estimates.
