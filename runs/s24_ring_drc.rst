.. ---------------------------------------------------------------------------
.. s24_ring_drc.rst : run S24, the kit's DRC decks on the pad ring
.. ---------------------------------------------------------------------------

S24 The kit's DRC decks on the pad ring
=======================================

S24 ran the pad-ring DRC of ``checks/ring_drc`` (``checks/README.rst``,
section 12) on two layouts in the working folder, and the sign-off command's
``drc`` and ``lvs`` groups on the second:

- the flow of commit ``0b94bcb``, whose build inputs are those of release
  1.3.3: routed DEF sha256 ``04556e947a79``, the DEF of run S20;
- the flow of commit ``79d3a13``, which leaves out the grid's TopVia2 arrays
  under a supply pad's own joined pin shapes (18 vias): routed DEF sha256
  ``0f19af091d61``. Its components and signal nets are those of
  ``04556e947a79``; its special nets differ by those 18 vias alone.

The first runs (S24A, S24B) used the script of commit ``4c9e039`` before it
had its ``--jobs`` option, so all eight sides ran at once: eight deck runs
of up to 8 GB each ran out of the machine's 47 GB, and the kernel killed
three of them. The script reported each of those sides as not judged.

1 Release 1.3.3's layout (S24A)
===============================

Markers inside the checked side, both rule sets, ``--mp 1``::

    east:  rule/TV2.a 432, rule/TV2.b 564, at (2928.500, 2325.120) and on
    south: rule/TV2.a 466, rule/TV2.b 596, at (1635.320, 283.060) and on
    north: rule/TV2.a 898, rule/TV2.b 1160, at (2319.680, 2558.500) and on
    west:  not judged, the main rule set killed for memory

A window run on the west VDD pad ``u_pad_vdd_w0`` (140 to 320 um by 425 to
505 um) gave ``TV2.a`` 398 and ``TV2.b`` 532 markers there, and the south
side listed the same 930 as edge markers. No other rule marked a shape in
any checked side that ran. The markers lie in the 12 supply pads (6 VDD,
6 VSS), where a via array of the grid's 1.96 um pitch stood across
the pad's own TopVia2 cuts: a flattened count of the TopVia2 layer alone
found 2,592 cuts of another width than 0.9 um and 3,384 spaces under
1.06 um, all where a grid via met a pad's cut, and none between the grid's
vias or between a pad's own cuts.

2 The layout of 79d3a13 (S24B, S24C)
====================================

S24B, all four sides at once, ``--mp 2``::

    east:  no marker in the checked band, 53.7 min
    south: no marker in the checked band, 70.6 min
    north: no marker in the checked band, 46.8 min
    west:  not judged, the maximal rule set killed for memory (the main
           rule set passed)

S24C, the west side alone (``--window 0,0,380.88,2700``, the west side's
box): had not finished when this record was written (its main rule set
had run 8 of its table runs at 41 minutes); no result of it is recorded.

The flattened TopVia2 count on this GDS found no cut of another width and
no space under 1.06 um apart from the seal ring's cut ring, which the
kit's rules leave to their own seal ring rules.

3 Failure demonstration (S24D)
==============================

``tests/cases/bad_ring_drc.py`` on the GDS of ``79d3a13`` laid its array at
(410.000, 141.500) over ``u_pad_vss_s0``. The check, on a window of
21.76 um around it, failed with ``TV2.a`` 10, ``TV2.b`` 58 and ``TV2.c`` 6
markers in 2.0 minutes, and the case passed.

4 Sign-off command on the layout of 79d3a13 (S24E)
==================================================

``signoff run signoff/sqm_chip.toml -j 6 --only drc,lvs --out
build/signoff/s24``, beside S24C. Group line of ``lvs``::

    PASS  lvs          23 of 23 items passed, 1426 s

The ``drc`` group had not finished when this record was written, 41
minutes into the run; no result of it is recorded.

No whole ``make signoff`` has run on this layout: the routed DEF differs
from release 1.3.3's, so release 1.3.3's figures (S20) stand for commit
``987a9b2`` and its layout alone.
