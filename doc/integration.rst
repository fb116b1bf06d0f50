.. ---------------------------------------------------------------------------
.. integration.rst : board-level notes for sqm_chip
.. ---------------------------------------------------------------------------

=============================
sqm_chip integration notes
=============================

1 Clocks
========

sqm_chip needs a 120 MHz core clock on ``clk``, the ADC's sample clock on
``adc_clk`` and a 10 MHz ring clock on ``ring_clk``. The engine takes one sample
every four ``clk`` cycles, so it is exactly as fast as a 30 Msps ADC and has no
spare rate. At 30 Msps the board should derive ``clk`` and ``adc_clk`` from one
reference, for example a 10 MHz reference multiplied by 12 for ``clk`` and by 3
for the ADC. ``adc_clk`` is then exactly ``clk/4``. The FIFO level stays
constant and absorbs up to seven sample periods (233 ns) of phase wander
between the two clocks without a drop.

With independent oscillators the FIFO fills whenever ``adc_clk`` runs faster
than ``clk/4``. The table below gives the drop rate for some tolerances at a
nominal 30 Msps.

======================  =====================  ======================
Oscillators             Worst rate difference  Dropped samples
======================  =====================  ======================
one reference for both  0                      none
50 ppm each             100 ppm                about 3,000 per second
20 ppm each             40 ppm                 about 1,200 per second
======================  =====================  ======================

A drop loses only that sample's contribution, because the next sample
advances every NCO by the missed steps, and ``DROP_COUNT`` counts it. To avoid
drops with independent oscillators, the ADC must run slower than ``clk/4`` by
the sum of both tolerances, for example at most 29.997 Msps for 50 ppm each.
NCO steps are written per sample, so the host computes them for the ADC's
actual rate.

2 Reset and start-up
====================

The start-up sequence below brings a chip from power-up to its first
integration.

1. Hold ``rst_n`` low for at least 200 ns after the supplies are stable, with
   ``test_mode`` and ``scan_en`` low. ``clk`` and ``ring_clk`` should run,
   because each domain leaves reset on two edges of its own clock.
2. Release ``rst_n``. The clear pass then writes every SRAM word (512 ``clk``
   cycles, 4.3 us), after which ``STATUS.CLEAR_DONE`` reads 1.
3. Send one frame of reads of ``ID``. Each chip answers its first command
   after ``rst_n`` with status 0x9 and does not execute it. The next read of
   ``ID`` returns 0x534D0110.
4. Write the shadows of every channel (five writes per channel), ``INT_LEN``
   and ``CTRL.DUMP_EN``. Then write ``LOAD_AT_EPOCH`` with the mask of the
   channels to start and set ``CTRL.RUN``.
5. Pulse ``epoch``. The armed channels load at the marked sample, and the first
   integration starts at that same sample.

An engine reset (``SOFT_RESET.ENGINE``) restarts the engine without losing the
shadows, ``CTRL`` or ``INT_LEN``. It lasts 32 ``clk`` cycles and is followed by
the clear pass, and ``STATUS`` shows both. The channels stand still afterwards
until they are loaded again. A sample-port reset (``SOFT_RESET.SAMPLE``)
empties the FIFO without stopping the engine, but it leaves the channels
behind by the lost samples, so they should be reloaded at the next epoch.

3 Epoch and integration length
==============================

``epoch`` is synchronized into ``adc_clk``. A pulse must be high for at least
two ``adc_clk`` periods (67 ns at 30 MHz) and low for as long between pulses,
so that the synchronizer sees it high at one edge at least with setup and hold
met. When the board generates ``epoch`` from ``adc_clk``, the marked sample is a
fixed number of samples after the pulse. Otherwise it can vary by one sample.

An integration starts only at a marked sample that finds the engine idle or
waiting. After an integration of ``INT_LEN`` samples the engine drains and reads
out the frame (about 130 us) before it waits for the next marked sample. A
marked sample during the readout starts nothing. With one epoch per second at
30 Msps, an ``INT_LEN`` of 30,000,000 would therefore integrate only every
other second. An ``INT_LEN`` of 29,990,000 leaves 10,000 samples (333 us) for
the readout, so every epoch starts an integration.

4 Register ring chain
=====================

Several chips, one per antenna, share one ring. ``ring_dout`` of each chip
drives ``ring_din`` of the next, and ``ring_clk`` and ``ring_load`` go to all
chips. A frame of ``N`` chips takes ``48 N`` shift cycles and six load cycles,
so the command rate falls with the chain length as shown below at 10 MHz.
Each frame carries one command per chip, and its responses come back with the
next frame.

=====  ==========  =================
Chips  Frame time  Frames per second
=====  ==========  =================
1      5.4 us      185,185
2      10.2 us     98,039
4      19.8 us     50,505
8      39.0 us     25,641
16     77.4 us     12,920
=====  ==========  =================

Programming 16 channels takes 80 shadow writes, so a chain of four chips is
programmed in about 1.6 ms. The tracking loops of 16 channels need two writes
and one load per channel and code period for a step load (``CARR_STEP``,
``CODE_STEP`` and one ``LOAD_STEPS`` for all), which is 33 frames per
millisecond. Every frame serves all chips at once, so a chain of up to six
chips carries that rate (10,000,000 / (48 x 6 + 6) = 34,014 frames per
second).

The ring's input and output budgets are 50 ns each in the 100 ns period, so
they meet without room for board delay. The board should route ``ring_clk`` so
that it reaches neighbouring chips within a few nanoseconds of each other and
keep each ``ring_dout`` trace short. The delay and skew then come out of the
chips' own margins, which the sign-off timing reports give. A chip held in
``rst_n`` or with a stopped ``clk`` still passes the frame on unchanged.

5 Readout capture
=================

The readout bus is source-synchronous. ``rd_data``, ``rd_valid`` and ``rd_first``
change 0 to 9.17 ns after ``rd_clk`` rises at the chip's pins, and the board
captures them on the next rising edge of ``rd_clk``. The capturing device may
therefore need at most 7.5 ns of setup, trace skew included, and no hold
beyond 0 ns. ``rd_clk`` should be routed with the bus and matched to it, and
each pin may be loaded with at most 10 pF.

Inside a packet the words arrive on every ``rd_clk`` cycle, so the receiver
must accept a histogram block of 481 words at 60 Mwords/s, and a whole frame
of 7,696 words in about 128 us. The receiver finds packets by ``rd_first``,
checks their length against the header's kind and discards a short packet,
which a reset has cut. The header flag marks a dump that overwrote an older
one or a block in which a bin saturated.
