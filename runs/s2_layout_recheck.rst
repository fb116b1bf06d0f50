.. ---------------------------------------------------------------------------
.. s2_layout_recheck.rst : sign-off groups on the layout without mux copies
.. ---------------------------------------------------------------------------

S2 Sign-off groups on the layout without clock-mux copies
=========================================================

After S1 the clock tree builder was told to make no copies of gates, global
route kept a Metal2 cut of 0.50, and the sign-off configuration received
the core supply feed points and the ring_load crossing entries. The chip
was rebuilt to GDS from commit ``0a12ebe`` and the groups that S1 failed
on, with timing and power, were run again on it (``--only structure,
crossings, grid, power, ir, slack, clocks``), with the configuration of
commit ``36e132a``.

===============================  ===========  ===========
Figure                           S1           S2
===============================  ===========  ===========
structure, undriven pins         14           0
crossings without an entry       2            0
supply nets fed (VDD, VSS)       no           yes
Static IR drop, VDD              not run      0.381%
Static IR drop, VSS              not run      0.342%
Power at the workload            71.1 mW      71.3 mW
Setup slack, worst               +0.694 ns    +0.729 ns
Hold slack, worst                +0.014 ns    +0.101 ns
===============================  ===========  ===========

The IR limit is 1.6% at the workload's power, so the grid keeps a margin of
about four. The drop is static, with each supply fed at the point of its
ring or feed nearest to each of the six pads of that net. IOVDD and IOVSS
still have no feed outside the pads and stay listed. The scan-shift check
flushes all eight chains of this layout's routed netlist, and the routed
netlist is proved equal to the RTL with scan held off. DRC, LVS, the bench,
gate simulation and mutants were not run again on this layout.
