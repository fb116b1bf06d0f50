.. ---------------------------------------------------------------------------
.. r01_lane_count.rst : lane count from the first synthesis
.. ---------------------------------------------------------------------------

R01 Lane count from the first synthesis
=======================================

``NUM_LANES`` sets the size. It was fixed after synthesizing the whole chip
at 8.333 ns at the slow corner (1.08 V, 125 C) with four and with five
lanes, from commit ``cbc519b`` (four lanes) and a scratch copy of the same
RTL with ``NUM_LANES = 5`` and a fifth lane instance (five lanes). The counts
below are logic cells, without buffers and ties, as ``flow/count_cells.py``
reports them.

=========  ===========  =======  ======  =====  ======
Lanes      Logic cells  Buffers  Flops   SRAMs  Pads
=========  ===========  =======  ======  =====  ======
4          38,650       3,418    11,073  8      65
5          49,143       4,445    14,107  10     65
=========  ===========  =======  ======  =====  ======

Four lanes come nearest the planned 30,000 cells, so ``NUM_LANES`` stays 4:
16 channels and eight SRAMs. The count lies about 29% above the estimate.
The difference is in the flops: the register map gives 157 running bits,
156 shadow bits and 128 prompt and dump bits for each channel, which is
7,056 flops for 16 channels against about 6,000 in the estimate for the
whole chip, and the lane pipelines add about 1,900. Nothing was added to
reach a size and no function was cut.

The larger flop count raises the cell area with scan flops to about
1.04 mm2, against 0.70 mm2 in the plan, so the core at 52% of the free area
grows to about 2.35 x 1.86 mm and the die to about 3.09 x 2.70 mm (see
R02).
