.. ---------------------------------------------------------------------------
.. s22_readout_probe.rst : run S22, readout cycles measured on the RTL
.. ---------------------------------------------------------------------------

S22 Readout cycles measured on the RTL
======================================

S22 is ``python3 tests/cases/probe/readout_cycles.py --work build/probe`` on
commit ``f5590dd`` (the RTL of release 1.3.3). It built the top-level
testbench with the probe ``tests/cases/probe/readout_cycles.sv`` bound into
the RTL, ran ``+test=exact_cycles`` and ``+test=workload`` at 8.333 ns (both
BENCH PASS) and printed::

    idle-bus dump of channel 6: header launched by the edge that ends cycle M + 7, 11 dumps
    idle-bus dump of channel 6: header launched by the edge that ends cycle M + 8, 11 dumps
    block of lane 1: next header into the buffer at the edge 23 before its last word's launch (cycle L - 24), 1 blocks
    block of lane 2: next header into the buffer at the edge 22 before its last word's launch (cycle L - 23), 3 blocks
    block of lane 3: next header into the buffer at the edge 23 before its last word's launch (cycle L - 24), 3 blocks
    dump header into the buffer to the next header launch: at most 17 clk edges (19 dumps)

``M`` is the S0 cycle in which the channel's ``dump`` signal is high, and
``L`` the ``clk_rd`` edge that launches a block's last word. In the
``exact_cycles`` log of the same run, for each of the 22 idle-bus dumps of
channel 6, the dump pulse reached the readout two edges after the end of
``M`` and the dump's header entered the buffer five edges after it, so the
dump is pending from ``M + 3`` and taken in ``M + 5``, as the documents read
the RTL (a reading of the log, not a line the script prints).

What this gives the documents:

- A dump from an idle bus starts at the end of ``M + 7`` or ``M + 8``, not
  ``M + 8`` or ``M + 9`` as release 1.3.2 stated. The testbench's own count
  of ``M`` in ``exact_cycles`` (pop time plus 2 plus the slot) was two
  cycles early in the first series of idle dumps, which it reported as
  ``M + 9``, and exact in the second, reported as ``M + 8``; both pass its
  check, which therefore does not pin the cycle. The testbench was not
  changed.
- The next block's header enters the buffer in cycle ``L - 24`` after a
  block of lane 1 or 3 and ``L - 23`` after one of lane 2, the cycles from
  which the interface derives the 27 (26) cycles of its dump row. No block
  of lane 0 ended without a dump near it, so lane 0 was not measured; it
  has lane 2's extra gather register.
- A dump's ``DUMP_PENDING`` bit clears up to 17 cycles before its packet
  starts, the figure of the interface.

Not measured: the 9.8 us worst wait with all 16 channels dumping just after
a block header entered the buffer, which no run makes; it is derived in
specification section 3.2 from the cycles above.

Correction (run S23)
--------------------

The launch readings of S22 from an idle bus are wrong in one ``clk_rd``
phase, and the first conclusion above does not hold. The probe printed a
launch at the first ``clk_rd`` rising edge at which the transmitter's
``start`` was high. While the bus is idle the transmitter's clock gate is
shut; its enable, registered on ``clk_rd``, rises at the first rising edge
at which the buffer holds an entry, and the gate passes edges only from the
next one. Where the dump's header and word cross to the ``clk_rd`` side at
one falling edge, ``start`` is high one ``clk_rd`` period before the gate
passes an edge, so the probe read ``M + 7`` for a launch at ``M + 9``. The
script also read the next launch after a dump's header entered the buffer
as that dump's own, which is wrong where another header was buffered ahead
of it, as the first S23 log showed for dumps of channel 6 behind another
channel's dump; whether S22's 22 dumps included such dumps was not
checked, since its log was not kept. S23 repeated the
measurement with both faults corrected: ``M + 8`` or ``M + 9``, as release
1.3.2 stated, and the testbench's count of ``M`` exact in both series.
