.. ---------------------------------------------------------------------------
.. s3_closure.rst : whole sign-off run S3 on the refilled layout
.. ---------------------------------------------------------------------------

S3 Whole sign-off on the refilled layout
========================================

S3 is one ``make signoff`` from a clean checkout of commit ``ca19b77``, with
an empty build folder: the flow from synthesis to GDS, the project's own
checks on the placed and routed layout, scan shift and the four-state check
on the routed netlist, the sign-off command and the hand-off views. It took
about 90 minutes (flow 3, GDS 17, own checks 6, sign-off 61). The verdict was
SIGNOFF FAIL, on two checks.

The group lines of the report::

    PASS  bench        17 of 17 items passed     PASS  lvs          23 of 23 items passed
    PASS  coverage     3 of 3 items passed       PASS  mutants      2 of 2 items passed
    PASS  grid         11 of 11 items passed     PASS  routing      6 of 6 items passed
    PASS  slack        42 of 42 items passed     PASS  ir           2 of 2 items passed
    PASS  antenna      1 of 1 items passed       PASS  gatesim      24 of 24 items passed
    FAIL  drc          3 of 7 items passed       FAIL  record       5 of 6 items passed
    SIGNOFF FAIL sqm_chip (not signed off): 28 passed; failed: drc, record;
          not applicable: frozen, rebuilt, levels, faults

Every own check passed: the floorplan check on the placed and routed DEF
(utilization 52.4% placed, 54.4% routed without spares), decap 4.53% with
none of the 75 logic bins empty, the farthest flop 165.1 um from a spare
group, all 2,204 spare inputs tied, the eight chains of 1,445 to 1,447 flops
flushed, the four-state check, and each failure demonstration.

1 Failures
----------

``drc``: 1,569,092 markers, all of rule 3.1 (off the 5 nm drawing grid) on
the metal fill of Metal1, Metal3, Metal4 and Metal5. Every fill rule that S1
failed now passes, as do the density rules of every layer. The fill places
each free polygon on a grid of its own origin, which may lie between grid
points. fill_metal.py now moves every fill instance to the nearest 5 nm grid
point, within the 0.02 um of spacing margin that it keeps, and its own check
counts vertices off the grid.

``record``: ``runs/signoff.csv`` held only slack, period and power. The
other ten main figures (cell, core and die area, wire length, endpoints,
exceptions, sample rate, synthesized cells) were missing, so the file is
now written by the sign-off command's record option.

2 Figures
---------

The table compares S3 with the whole run S1 and the partial run S2.

===============================  ===========  ===========  ===========
Figure                           S1           S2           S3
===============================  ===========  ===========  ===========
DRC markers                      1.7 M        not run      1,569,092
Rules failed                     3 fill       not run      3.1 grid
MnFil.a1, AFil.c1, GFil.d        fail         not run      pass
IOVDD and IOVSS fed              no           no           yes
Static IR drop, VDD              not run      0.381%       0.377%
Setup slack, worst               +0.694 ns    +0.729 ns    +0.683 ns
Hold slack, worst                +0.014 ns    +0.101 ns    +0.064 ns
Control mutants caught           65%          not run      85%
Power at the workload            71.1 mW      71.3 mW      71.3 mW
===============================  ===========  ===========  ===========

The window densities of the final GDS (``flow/density_map.py``, 800 um
windows at 400 um) are given below. Before, the S2 layout had Metal2 wires
alone at 11.3% in the window at (1200, 400) over the logic, which the
narrow fill raised to 27.7% with 1.7 million rule faults.

=========  ======  ==================  ===========================
Layer      Global  Windows             Lowest window
=========  ======  ==================  ===========================
Metal1     43.7%   32.9% to 46.9%      (2000, 1600), the notch
Metal2     41.8%   28.5% to 49.8%      (1200, 400), wires 11.5%
Metal3     45.0%   30.9% to 51.2%      (1200, 400), wires 12.5%
Metal4     45.7%   31.9% to 51.3%      (1200, 800), wires 23.1%
Metal5     47.5%   35.5% to 52.2%      (1600, 1600), wires 3.8%
TopMetal1  48.9%   not mapped
TopMetal2  42.6%   not mapped
=========  ======  ==================  ===========================

The rules ask 35% to 60% globally and 25% to 75% in every window. Hold at
the fast corner came out at +0.064 ns on the readout's ``clk`` to ``rd_clk``
paths, below S2's +0.101 ns, and the hold margin of the flow was raised for
the next run (+0.128 ns in a sign-off slack run on that layout).

3 Not checked
-------------

The mutant check passed with five survivors. Mutants 95 and 97 change a
timer and a counter in ways that the ports never see (the count reaches its
end after the same number of cycles). Mutants 5 and 102 hold a lane clock
gate open, which changes power only, and the bench may not look inside the
chip. Mutant 2 leaves one capture flag of lane 1 without reset. It has not
been analysed.
