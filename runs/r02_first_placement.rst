.. ---------------------------------------------------------------------------
.. r02_first_placement.rst : first placement on the designed floorplan
.. ---------------------------------------------------------------------------

R02 First placement on the designed floorplan
=============================================

The whole chip was placed at commit ``c5262f4``: pad ring by side, three
SRAM tiles along the west edge and lane 3's tile in the south-east corner,
the north-east notch blocked for cells, rows, grid and routing, scan flops
swapped in, eight chains stitched by location, detailed placement.

==============================  ==============
Figure                          Value
==============================  ==============
Die                             3.09 x 2.70 mm
Core rectangle                  2.35 x 1.86 mm
Utilization of the free area    52.0%
Setup WNS, slow, ideal clocks   +0.363 ns
SRAM read to capture            +0.732 ns
Scan chains                     8, 1,445 to 1,447 flops
Global-route overflow           139 gcells
==============================  ==============

The die is larger than the plan's 2.5 mm because the synthesized area with
scan flops is 1.04 mm2 (see R01) and because 70 um for bond pads and 70 um
for the seal ring were kept outside the pad ring on every side.

The overflow lay mostly on readout nets (rd_data 10, 11 and 13 and their
buffers), which crossed the lower corner of the notch to reach the east
pads that face it, instead of running in the channel between the core edge
and the pads. The next run gives those nets a routing guide along the
channel and keeps the notch corner free; its global route has no overflow
(R03). The setup slack held after the RTL revision that added the shadow
read-back, about 2,800 cells more.
