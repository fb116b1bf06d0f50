.. ---------------------------------------------------------------------------
.. s25_release.rst : runs S25A to S25 of release 1.3.4
.. ---------------------------------------------------------------------------

S25 Whole sign-off of release 1.3.4
===================================

S25 is one ``make signoff`` from a clean clone of commit ``f7e67d7`` with an
empty build folder, in a folder beside the locked limits. It checked the
free disk space (120.8 GB free, 60 GB needed), built the flow from
synthesis to a routed layout and a GDS with seal ring and fill, ran every
own check in two job slots, the sign-off command with ``--release`` in a
third and the kit's DRC on the whole die in a fourth, and then the hand-off
views, in 148 minutes (8,883 s). The sign-off command gave **SIGNOFF PASS**
with 31 checks passed, the lock check among them, the kit's DRC passed on
both parts with both failure demonstrations, every other own check and
failure demonstration passed, and ``make signoff`` ended with status 0.
CI (S26) ran beside it and passed in 33.5 minutes (2,007 s).

The routed DEF has the sha256 ``0f19af091d61``, the DEF of the working
folder's flow of ``79d3a13`` that S25A to S25C read. Its timing, power,
size and IR figures equal those of release 1.3.3 (S20) within the
reports' rounding; the timing and IR excerpts are in
``s25_timing_ir.txt``. ``make pictures`` on this DEF drew a routed layout
and a global-route congestion map that are byte for byte those of S20
(``s20_routed.png``, ``s20_grt_congestion.png``), so they are not
committed again: the 18 vias that differ lie under the pads' pin shapes.

1 The runs before S25
=====================

All of them ran in the working folder on the GDS that the flow of
``79d3a13`` builds (routed DEF sha256 ``0f19af091d61``), the layout of
release 1.3.4, with the deck processes pinned to one thread each.

S25A, the pad-ring part in the kit's deep mode (``checks/kit_drc``, the
script of ``84bc993``, four sides at once, ``--mp 2``, 30 um halo)::

    west:  no marker in the checked box, 30.2 min; 4 edge markers (M2.c1 4)
    east:  no marker in the checked box, 18.4 min; 4 edge markers (M2.c1 4)
    south: no marker in the checked box, 22.6 min; 208 edge markers
           (M2.d 108, M3.b 1, M3.d 84, M4.d 7, M5.d 8)
    north: no marker in the checked box, 17.7 min; 7 edge markers
           (M2.d 6, M4.d 1)

Every side had all 37 tables of the main rule set and the maximal rule set
finished, so the west side, not judged in S24, is judged here. The edge
markers lie in the halo towards the core, at shapes whose neighbours the
cut left out.

S25B, the core part, 6 x 4 tiles, six at once, ``--mp 2``, 20 um halo, the
script of ``532d4bd``: stopped when 16 of the 24 tiles had finished, to give
the machine to S25. Its reports, read afterwards with the tile boxes of the
check, held no marker of the die's own shapes inside any of the 16 boxes
(each tile's main rule set and maximal rule set finished; a tile of about
385 x 466 um took 12 to 16 minutes, the maximal rule set about 700 s of it,
most of that in ``LU.a``). Tiles ``core_0_0`` and ``core_5_0`` held
``M2.c1`` (Metal2 end-cap enclosure of Via1) inside their boxes: two Via1
cuts, at (727.230, 819.915) and (727.710, 819.915) um and their mirror
images at (707.540, 819.915) and (708.020, 819.915) um in ``core_0_0``,
each reported in a ``RM_IHPSG13_2P_ROWDEC7`` cell of the kit's SRAM. Every
shape within 1 um of those cuts belongs to the SRAM's own cells.

S25C, the ``M2.c1`` markers:

- a flat run of the window (715, 810) to (740, 830) um, whose cut keeps the
  whole SRAM instance, 16.9 minutes: no marker;
- a deep run of the same window: no marker;
- the kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` GDS alone, deep (402 s)
  and flat (1,125 s): no violation.

The markers come from the deep run of a tile, not from the shapes, so the
check of ``f7e67d7`` judges a marker that a deep run reports inside a cell
of the kit by a flat run of a small clipped window around it
(``checks/README.rst``, section 12). Fed S25B's report of ``core_0_0``, the
check ran two such windows in 53 seconds, found no marker in either and
passed; fed a report with the markers in place of the windows' own runs,
it failed.

S25D, the failure demonstrations with the script of ``f7e67d7``:

- ``tests/cases/bad_core_drc.py``: the Metal3 faults at (1466.560,
  1309.450) um; the core part failed with ``M3.b`` 1, ``M3.d`` 1 and
  ``M3Fil.c`` 1 markers, deep, in 1.2 minutes.
- ``tests/cases/bad_ring_drc.py``: the via array at (410.000, 141.500) um
  over ``u_pad_vss_s0``; the ring part failed with ``TV2.a`` 10, ``TV2.b``
  58 and ``TV2.c`` 6 markers of the die's own shapes, and ``TV2.b`` 4 and
  54 markers inside the pad's cell, which the flat runs of their windows
  made too.

2 The release run (S25)
=======================

The group lines of the sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  grid         11 of 11 items passed, 673 s
    PASS  crossings    13 of 13 items passed, 1228 s
    PASS  macros       7 of 7 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 1372 s
    PASS  equiv        6 of 6 items passed, 1373 s
    PASS  coverage     3 of 3 items passed, 1544 s
    PASS  rtl          6 of 6 items passed, 1593 s
    PASS  bench        17 of 17 items passed, 1619 s
    PASS  electrical   19 of 19 items passed, 1658 s
    PASS  parasitics   3 of 3 items passed, 1661 s
    PASS  corners      12 of 12 items passed, 1662 s
    PASS  slack        42 of 42 items passed, 1663 s
    PASS  exceptions   3 of 3 items passed, 2051 s
    PASS  constrained  19 of 19 items passed, 2052 s
    PASS  clocks       16 of 16 items passed, 2052 s
    PASS  sdc          22 of 22 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 2101 s
    PASS  power        5 of 5 items passed, 3065 s
    PASS  lvs          23 of 23 items passed, 3349 s
    PASS  ir           2 of 2 items passed, 3351 s
    PASS  mutants      2 of 2 items passed, 4848 s
    PASS  gatesim      24 of 24 items passed, 5235 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1605 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, levels

The kit's DRC (``build/flow/kit_drc``), with the deck processes at one
thread each:

- ``make ring-drc``, four sides at once: west 28.5, east 19.6, south 20.2
  and north 15.9 minutes, each with all 37 main tables and the maximal
  rule set finished and no marker of the die's own layout in its box;
  edge markers in the halo only (west and east ``M2.c1`` 4 each, south
  208, north 7), as in S25A.
- ``make ring-drc-test``: the via array at (410.000, 141.500) um; the ring
  part failed with ``TV2.a`` 10, ``TV2.b`` 58 and ``TV2.c`` 6 markers of
  the die's own shapes and ``TV2.b`` 4 and 54 inside the pad's cell, made
  by the flat runs of their windows too, in 1.2 minutes.
- ``make core-drc``, 24 tiles six at once: 1.6 to 32.4 minutes a tile,
  each with all tables finished and no marker of the die's own layout in
  its box. Four tiles (``core_0_0``, ``core_5_0``, ``core_0_2``,
  ``core_0_3``) held ``M2.c1`` markers of the deep run inside
  ``RM_IHPSG13_2P_ROWDEC7`` cells of the kit's SRAM, two in each of two
  row decoders, 16 in all; the flat runs of their eight windows made none,
  so the check did not count them. Edge markers in the halo only, 46 in
  13 tiles (``M2.c1``, ``M2.d``, ``M3.d``, ``M2.b``, ``M3.b``).
- ``make core-drc-test``: the Metal3 faults at (1466.560, 1309.450) um;
  the core part failed with ``M3.b`` 1, ``M3.d`` 1 and ``M3Fil.c`` 1
  markers in 1.1 minutes.

The own checks gave the figures of S20: ``gate-shut`` 188 caught, 0
missed; ``gate-open`` 154 caught, the 33 power-only gates passed,
``u_cg_frame_count`` not judged; ``gate-proofs`` 34 jobs passed, with
``u_cg_command`` undecided; ``gate-enable`` worst hold +0.205 ns at the
fast corner; ``mask-delivery`` passed; the routed-layout check as in S20
(54.4% routed utilization, densest window 76.2%, farthest flop 181.2 um
from a spare group); every failure demonstration failed as it must.
