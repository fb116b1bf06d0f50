.. ---------------------------------------------------------------------------
.. r03_first_route.rst : first pass to a routed layout and GDS
.. ---------------------------------------------------------------------------

R03 First pass to a routed layout and GDS
=========================================

Commit ``6b3a10c`` took the chip through clock trees, repair at both
corners and in scan shift, spare cells, decap, global route, detailed
route, fill and the GDS with seal ring and fill. The sign-off command's
timing group was run on the routed layout (``--only slack,electrical,
clocks``), on its own extraction.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, func, slow                +0.610 ns
Hold slack, func, fast                 +0.026 ns
Setup slack, shift, slow               +0.931 ns
Hold slack, shift, fast                +0.075 ns
Clock slew at registers, typical       119 ps
Global-route overflow                  0 gcells
Router markers after detailed route    0
Antenna violations                     0
Decap share of cell area               4.53%
Spare cells                            1,292 in 76 groups, 2.01%
Farthest flop from a spare group       165 um
=====================================  ===========

The sign-off timing group failed on one item:

.. code-block:: text

   port_skew/shift/slow_1p08V_125C/clk 1.5246 ns (at most 1.5),
   u_core.u_div_rd.divided$_DFF_PN0_/CLK at 0.7981, mean 2.323;
   1 of 11005 port registers over

The divider flop sits on the root of the ``clk`` tree, so in shift mode its
clock arrives 1.5 ns before the mean of the port registers. The layout
group failed on the supply feed (no power sources given for VDD, VSS,
IOVDD and IOVSS) and on the chip's 45 signal ports, whose pins lie on the
pads' TopMetal2 openings above the Metal5 limit. The scan-shift check
found, on an earlier tree, clock-mux clones whose test input was left open;
its run on the final netlist is part of the whole sign-off record.
