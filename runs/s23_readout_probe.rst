.. ---------------------------------------------------------------------------
.. s23_readout_probe.rst : run S23, readout cycles measured on the RTL again
.. ---------------------------------------------------------------------------

S23 Readout cycles measured on the RTL again
============================================

S23 is ``python3 tests/cases/probe/readout_cycles.py --work build/probe``
on commit ``1bb0019``, whose RTL and testbench are those of release 1.3.3.
It repeats S22 with two corrections of the probe: the launch lines are
taken at ``clk_tx``, the transmitter's gated ``clk_rd`` that clocks its
sequencer and output registers, and the script pairs each header that
enters the packet buffer with its own launch (the buffer is sent in order;
the pairing closed in both runs: 768 headers and launches in
``exact_cycles``, 35 in ``workload``). A dump counts as one from an idle
bus when no packet is launched from 200 edges before ``M`` up to its own
launch. Both runs, at 8.333 ns, ended BENCH PASS, and the script printed::

    idle-bus dump of channel 6: header launched by the edge that ends cycle M + 8, 11 dumps
    idle-bus dump of channel 6: header launched by the edge that ends cycle M + 9, 11 dumps
    testbench: INFO dump header from an idle bus at the end of M + 9, 9, 9, 9, and after 20 us more idle M + 9, 9, 9, 9
    testbench: INFO dump header from an idle bus at the end of M + 8, 8, 8, 8, and after 20 us more idle M + 8, 8, 8, 8
    block of lane 1: next header into the buffer at the edge 23 before its last word's launch (cycle L - 24), 1 blocks
    block of lane 2: next header into the buffer at the edge 22 before its last word's launch (cycle L - 23), 3 blocks
    block of lane 3: next header into the buffer at the edge 23 before its last word's launch (cycle L - 24), 3 blocks
    dump header into the buffer to its launch: at most 17 clk edges (19 dumps)

The 22 idle-bus dumps are the 16 of the testbench's two series of idle
dumps and 6 in later cases of ``exact_cycles`` whose header entered the
buffer first, with other channels' dumps after it (a reading of the log,
not a line that the script prints).

What this gives the documents:

- A dump from an idle bus starts at the end of ``M + 8`` or ``M + 9``, as
  release 1.3.2 stated and not ``M + 7`` or ``M + 8`` as S22 read. The
  testbench's own count of ``M`` gave the probe's figure for each of the 16
  dumps of its two series (``M + 9`` in the first, ``M + 8`` in the
  second). Its check accepts ``M + 8`` or ``M + 9``; only one of the two
  ends with a ``clk_rd`` rising edge in a given ``clk_rd`` phase, so with
  its count exact the check pins the start cycle.
- The block-header cycles (``L - 24`` after a block of lane 1 or 3,
  ``L - 23`` after one of lane 2) and the 17 cycles from a dump's header
  entering the buffer to its launch, which S22 gave, stand.

Not measured: which ``clk_rd`` phase each series had (the probe prints no
``clk_rd`` edge), the case of interface section 6 in which a dump pending
at the block-header cycle lets later dumps go ahead of the next block, and
the 1,174-cycle wait of specification section 3.2; both are derived from
the RTL in the text.
