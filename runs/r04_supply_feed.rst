.. ---------------------------------------------------------------------------
.. r04_supply_feed.rst : supply ports on the bond pins of the supply pads
.. ---------------------------------------------------------------------------

R04 Supply ports at the bond pins
=================================

Up to S2 only the signal nets had chip ports. IOVDD and IOVSS ran from pad
to pad by abutment inside the pad ring, with no port and no feed point, so
the grid check could not see them fed. VDD and VSS were fed at listed
points of the core ring nearest to each core supply pad.

The floorplan stage now gives every supply net a chip port with one pin on
the bond pin of each of its pads, on TopMetal2 (the strip along the pad's
outer edge, 70 x 3 um). VDD and VSS have six pins each, IOVDD and IOVSS
four each. The sign-off command then feeds each net over those pins, where
the bond wires land, and the feed-point list was dropped from the
configuration.

The groups ``grid`` and ``ir`` were run on the layout of the closure
commit (configuration without feed points, folder
``build/signoff/feed_pins``).

======================  ==========================  ==========================
Figure                  S2, feed points at ring     R04, ports at bond pins
======================  ==========================  ==========================
IOVDD, IOVSS fed        no                          yes
Grid items passed       9 of 11                     11 of 11
Static drop, VDD        0.381%                      0.377%
Static drop, VSS        0.342%                      0.341%
Worst instance, VDD     4.57 mV                     4.52 mV at (1714, 1225)
======================  ==========================  ==========================

The limit is 1.6% of the supply. The figures of the two columns come from
two layouts (S2 and the rebuilt closure layout), so the small difference
is not only the feed. The command notes that the pads' own current is left
out and that IOVDD and IOVSS feed no logic cell or macro, so no drop is
computed for them.

Lines from the report::

    PASS  grid         11 of 11 items passed, 68 s
    PASS  ir           2 of 2 items passed, 295 s
          note: static, with ideal supplies: VDD over its 6 pin shapes on
          TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads
