.. ---------------------------------------------------------------------------
.. integration.rst : board-level notes for sqm_chip
.. ---------------------------------------------------------------------------

=============================
sqm_chip integration notes
=============================

1 Device
========

sqm_chip is the chip-shape reconstruction engine of a GNSS signal-quality
monitor, used one chip per antenna beside a reference receiver. It captures
8-bit I and Q samples from an external ADC on the west side, tracks 16 GPS L1
C/A channels that the host steers over a daisy-chained register ring on the
south side, and sends prompt dumps and histogram frames on a 16-bit bus with
a forwarded clock on the east side. The pads and their positions are given in
the pin table, the registers in the register map, and the behaviour at the
ports and registers in the interface document. These notes add what the
board and the host need beyond them.

Every sequence given here is one that a run of the top-level testbench
performs (``+test=NAME``), or that ``make scan-shift`` performs for the scan
test, and the run is named with it. The chip is signed off (section 14).
Figures of the layout come from S20, the whole sign-off run of release
1.3.3, which built commit ``987a9b2`` from a clean checkout, from the RTL
to the GDS, and ran the sign-off command and the project's own checks on
it. Release 1.3.3 corrects the timing constraints of releases 1.3 to 1.3.2,
so its netlist and layout differ from theirs (run S12), with the same
floorplan and pads. A figure still marked S12 is release 1.3's and was not
read again for release 1.3.3.
Release 1.3 behaves at its ports and registers as release 1.2 does. It
gates the clock of every register bank that keeps its value in most cycles
(specification, section 6.1), which cuts the power at the workload from
73.2 mW to 42.4 mW. The die is 30 um narrower, so the east pads move 30 um
west and the south and north pads up to 28 um, each on its own side and in
its own order (release notes, section 8). Figures that rest on a
typical-only or abstract model are marked as estimates.

The main figures are listed below.

=========================  ======================================  ======================
Item                       Value                                   Source
=========================  ======================================  ======================
Core clock ``clk``         120 MHz                                 specification
Sample rate                up to 30 Msps (``clk/4``)               ``+test=workload``
Register ring              10 MHz, 48 bits per chip and frame      specification
Readout                    16 bits at 60 MHz (``clk/2``)           specification
Channels, SRAMs            16, eight of 512 x 32 bits              specification
Supplies                   1.2 V core, 3.3 V I/O                   pin table
Pads                       65 (45 signal, 20 supply)               pin table
Die                        3.07 x 2.70 mm                          pin table
Power at the workload      42.4 mW (estimate)                      S20
Setup and hold slack       +0.900 ns and +0.084 ns                 S20
Static drop                0.190% VDD, 0.171% VSS (estimate)       S20
=========================  ======================================  ======================

2 Clocks
========

sqm_chip needs a 120 MHz core clock on ``clk``, the ADC's sample clock on
``adc_clk`` and a 10 MHz ring clock on ``ring_clk``. The three are
asynchronous to each other. The engine takes one sample every four ``clk``
cycles, so it is as fast as a 30 Msps ADC and has no spare rate. At
30 Msps the board should derive ``clk`` and ``adc_clk`` from one reference,
for example a 10 MHz reference multiplied by 12 for ``clk`` and by 3 for the
ADC. ``adc_clk`` is then exactly ``clk/4``. The FIFO level stays constant and
absorbs at least four and a half sample periods (150 ns) of phase wander
between the two clocks without a drop, and up to five and a half at the
most favourable phase between them. A word is popped half a sample period
to one and a half after its write: two ``clk`` edges in the write-pointer
synchronizer, then the next slot-3 cycle. The write side sees the pop at
the second ``adc_clk`` edge after the first one that follows it. A sample
is dropped when the word written eight sample periods before it is not yet
seen popped, which happens once the pop lags its write by more than six
sample periods. So 6 - 1.5 = 4.5 sample periods (150 ns) of wander are
absorbed at any phase, and up to 6 - 0.5 = 5.5 (183 ns) at the most
favourable one. The ``+test=workload`` run plays samples at exactly
four ``clk`` periods and counts no drop. It measured a sustained rate of
30.001 Msps in S20.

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
advances every NCO by the missed steps, and ``DROP_COUNT`` counts it
(section 8). To avoid drops with independent oscillators, the ADC must run
slower than ``clk/4`` by the sum of both tolerances, for example at most
29.997 Msps for 50 ppm each. NCO steps are written per sample, so the host
computes them for the ADC's actual rate.

The other relations that the design assumes are listed below.

==========================  ================================================  ==================
Relation                    Requirement and reason                            Run
==========================  ================================================  ==================
``clk`` against the ring    ``clk`` must run for a chip to answer. The        ``ring_chain``
                            six-cycle ``ring_load`` minimum holds for a
                            ``clk`` of 70 MHz or more (14 cycles in 200 ns)
``clk_rd`` and ``rd_clk``   ``clk/2``, so the readout rates of section 7      ``workload``
                            scale with ``clk``
``epoch``                   high and low for at least two ``adc_clk``         ``epochs``
                            periods each
Soft resets                 32 ``clk`` cycles give two ``adc_clk`` edges      ``resets``
                            down to 7.5 MHz. A slower or stopped
                            ``adc_clk`` is still cleared
==========================  ================================================  ==================

3 Power-up and reset
====================

The runs bring the chip up with the steps listed below. ``clk`` and
``ring_clk`` run from the start, ``adc_clk`` is stopped, and ``test_mode``,
``scan_en``, ``ring_load`` and ``epoch`` are low.

====  ==========================================================  ============================
Step  Action                                                      Result
====  ==========================================================  ============================
1     ``rst_n`` low for 400 ns, then high                         first reset
2     six ``adc_clk`` cycles at 30 MHz, then 400 ns               every synchronizer released
3     ``rst_n`` low for 200 ns, then high                         second reset at the minimum
4     wait for three rising edges of ``ring_clk``                 ring logic out of reset
5     one frame with a read of ``ID``                             answered 0x9, not executed
6     one frame with a read of ``ID``                             0x534D0210
7     read ``STATUS`` until ``CLEAR_DONE`` is 1                   0x00000101, state IDLE
====  ==========================================================  ============================

The testbench pulses ``rst_n`` twice because its simulator starts every
flip-flop at a random value, and a reset net that is low from the start
gives the simulator no edge. The specification asks for one pulse of at
least 200 ns. The four-state check (``make fourstate``) starts from unknown
values with one 200 ns pulse and finds every output known from the release,
and ``+test=reset_min`` applies single 200 ns pulses in operation.

The ring logic leaves reset at the second rising edge of ``ring_clk`` after
``rst_n`` rises, so ``ring_load`` must stay low over the first two edges.
``+test=exact_cycles`` checks that a ``ring_load`` already high there starts
the request at the third edge. Each chip answers its first command after
``rst_n`` with status 0x9 and does not execute it, so the host's first frame
after a reset is a read whose answer it discards. The clear pass then writes
every SRAM word (512 ``clk`` cycles, 4.3 us), and an integration can start
only after it. ``adc_clk`` may be stopped during and after ``rst_n``
(``+test=resets``). The samples captured while the sample port leaves reset
are lost, so the host starts every channel at an epoch (section 5).

No run models the supplies, so the order and ramp of the core and I/O
supplies are not verified here. ``rst_n`` must be held low until both are
stable.

4 Register ring
===============

4.1 Chain and frame
-------------------

Several chips, one per antenna, share one ring. ``ring_dout`` of each chip
drives ``ring_din`` of the next, and ``ring_clk`` and ``ring_load`` go to all
chips. A frame holds one 48-bit command per chip, with the operation in bits
[47:44], the word address in [43:32] and the write data in [31:0]. Each chip
replaces its command by a response with a status in [47:44], the echoed
address and the read data. Every status has bit 47 set and no command has,
so a chip that did not answer is told apart by its command coming back. The
codes are listed in the register map, section 5.

``+test=ring_chain`` runs a chain of five, with the chip in the middle and
four modelled neighbours that load their response at the fifth edge with
``ring_load`` high, the latest that the specification allows. The host there
drives ``ring_din`` and ``ring_load`` and reads ``ring_dout`` at falling edges
of ``ring_clk``, and performs each frame as follows:

1. With ``ring_load`` low, the host shifts ``48 N`` bits into the chain, most
   significant bit first. The command for the chip whose ``ring_dout``
   returns to the host goes first. At each falling edge it first reads one
   bit of the previous frame's responses from the chain's end, that chip's
   response first, and then drives the next command bit.
2. At the falling edge after the last bit, the host raises ``ring_load`` and
   holds it over seven rising edges of ``ring_clk``. The first edge stops
   every stage and passes its command to its chip, and the response is in
   the stage by the fifth.
3. The host lowers ``ring_load`` at the falling edge at which it drives the
   first bit of the next frame.

The responses of the last frame are collected by shifting a frame of zeros
without raising ``ring_load``, which every run does before it ends. In the
same run a chip held in ``rst_n``, or with ``clk`` stopped, passes the frame
on unchanged, a neighbour that does not answer leaves its command for the
host, and a command whose ``ring_load`` falls before ``clk`` takes it is not
executed. All-zero commands are answered 0xC with all other bits 0, as are
commands with any operation other than read (0x1) and write (0x2).

4.2 Timing at 10 MHz
--------------------

A frame of ``N`` chips takes ``48 N`` shift cycles and the ``ring_load``
time. The runs hold ``ring_load`` over seven edges, which gives ``48 N + 7``
cycles. The specified minimum is six edges, derived in the specification,
section 4.2, and no run holds it for exactly six. The frame times at 10 MHz
follow below for both.

=====  ==========  =================  ==========  =================
Chips  Frame, run  Frames per second  Frame, min  Frames per second
=====  ==========  =================  ==========  =================
1      5.5 us      181,818            5.4 us      185,185
2      10.3 us     97,087             10.2 us     98,039
4      19.9 us     50,251             19.8 us     50,505
5      24.7 us     40,486             24.6 us     40,650
6      29.5 us     33,898             29.4 us     34,014
8      39.1 us     25,575             39.0 us     25,641
16     77.5 us     12,903             77.4 us     12,920
=====  ==========  =================  ==========  =================

Every frame serves all chips at once. Programming all 16 channels of every
chip takes 84 frames (80 shadow writes, ``INT_LEN``, ``LOAD_AT_EPOCH``, its
read-back and ``CTRL``), about 1.7 ms for a chain of four. A step update of
all 16 channels in each 1 ms code period takes 33 frames (section 5.3), so a
chain of up to six chips carries it.

The ring's input and output budgets of the pin table are 50 ns each in the
100 ns period. In S20 ``ring_dout`` changed at most 8.2 ns after
``ring_clk`` rose at the pins (slow corner, into 10 pF). In S12 its hold
slack at the fast corner was 2.26 ns, and ``ring_din`` needed no hold beyond
the rising edge, with a hold slack of +0.32 ns at the fast corner for an
input that changes at the edge; S20 passed hold on every path, but these
two slacks were not read from it. Between neighbouring chips the hold is therefore
the limit. The board must deliver ``ring_clk`` to a chip less than 2.2 ns,
plus the delay of the ``ring_dout`` trace that feeds it, after it reaches the
chip upstream. A ``ring_clk`` matched to every chip, or routed against the
direction of the data, keeps that rule, since setup has tens of nanoseconds
to spare. Each ``ring_dout`` trace should be short.

5 Loading a channel
===================

5.1 Shadows and loads
---------------------

A channel is never programmed piecemeal while it runs. The host writes its
five shadows and then requests a load, which copies them into the running
state at one sample of the channel. The shadows are ``CARR_STEP``,
``CARR_PHASE``, ``CODE_STEP``, ``CODE_PHASE`` and ``CODE_STATE``, and the runs
write them in that order, skipping those that already hold the value.
``CODE_STATE`` holds G1 in bits [9:0], G2 in [19:10], the chip index ``n`` in
[29:20] and the data sign in bit 30. G1 and G2 are the generator states at
chip ``n - 2``, and the data sign is 1 when the current navigation bit is
-1, which ``+test=databits`` loads. The chip index runs from 0 to 1022, and
``+test=loads`` shows that 1023 wraps to 0 with a dump at the next carry.
G1 and G2 must not be zero.

The three loads and the runs that perform them are listed below.

=================  ========================  ======================================  ===================================
Load               Request                   Takes effect                            Runs
=================  ========================  ======================================  ===================================
Acquisition load   ``LOAD_AT_EPOCH``         at the next marked sample               ``workload``, ``bins``, ``overflow``,
                                                                                     ``loads``, ``databits``,
                                                                                     ``epoch_readout``, ``epochs``
Load now           ``LOAD_NOW``              at the channel's next sample            ``loads``, ``epochs``, ``registers``
Step update        ``LOAD_STEPS``            at the channel's next sample, steps     ``loads``
                                             only
=================  ========================  ======================================  ===================================

An acquisition load that is armed can be withdrawn before its epoch with
``LOAD_CANCEL`` (section 5.5).

5.2 Acquisition load at an epoch
--------------------------------

``+test=workload`` starts all 16 channels in this way:

1. Read ``STATUS`` until ``CLEAR_DONE`` is 1.
2. Run ``adc_clk`` for eight zero samples and stop it. The last one waits in
   the capture register.
3. Write the five shadows of every channel with the state that the channel
   must have at the marked sample.
4. Write ``INT_LEN`` (3,000 in the run), write ``LOAD_AT_EPOCH`` with the mask
   of the channels (0xFFFF) and read it back.
5. Write ``CTRL`` with ``RUN`` and ``DUMP_EN`` set (0x3).
6. Start the samples at 30 Msps and pulse ``epoch``. The armed channels load
   at the marked sample, and the first integration starts at that same
   sample.
7. Read ``LOAD_AT_EPOCH``. A bit that reads 0 has loaded.

``+test=loads`` moves running channels to other satellites in the same way,
and ``+test=epochs`` arms two groups of channels for two epoch pulses at the
shortest high and low times. A marked sample during a readout still applies
the armed loads (``+test=epoch_readout``). The shadows always give the state
at the epoch's own sample. Where that sample was dropped, the mark moves to
the next stored sample, and the channel takes its shadows advanced by the
drops from the marked sample on. ``+test=epochs`` forces this by dropping the
marked sample.

``epoch`` is synchronized into ``adc_clk``. The runs change it at a falling
edge of ``adc_clk``, and the marked sample is then the one captured two
``adc_clk`` periods after the first rising edge at which ``epoch`` is high.
An ``epoch`` that changes near a rising edge can move the mark by one sample.
An ``epoch`` that is already high when a reset of the sample port ends is no
edge and marks nothing (``+test=epochs``).

5.3 Step update during tracking
-------------------------------

The host's tracking loops change a channel's frequency with a step update.
``+test=loads`` performs it on a tracking channel while samples flow at
30 Msps:

1. Write ``CARR_STEP`` and ``CODE_STEP`` of the channel.
2. Write ``LOAD_STEPS`` with the channel's bit.

Both steps change at one sample, and phases, chip index, G1, G2, prompt sums
and data sign keep running. The run also gives the other three shadows new
values, and the step update leaves the running phases and code state as they
were. Those shadows then no longer describe the channel, so the host writes
all five again before a later full load. A mask acts on all its channels at the same sample, the first one
issued after the command executes. The host knows that sample only to the
ring and FIFO latency, and the run accepts a landing from 2 samples before
to 14 samples after the sample captured as ``ring_load`` rises. Two writes
per channel and one ``LOAD_STEPS`` for all give 33 frames per code period
for 16 channels.

5.4 Load with adc_clk stopped
-----------------------------

``+test=loads`` also loads channels with ``adc_clk`` stopped. The last sample
captured before the stop waits in the capture register and is the first one
issued when ``adc_clk`` starts again, so a ``LOAD_NOW`` written in the pause
applies at that sample and the shadows describe the channel there. A
``LOAD_NOW`` written while samples flow, which the run also performs, lands
at a sample that the host knows only to the ring and FIFO latency, so a
running stream is better served by ``LOAD_AT_EPOCH``. In the same run a step
update and a full load at one sample give the full load, and two
``LOAD_NOW`` writes before the sample give one load with the later shadows.

The running-state registers confirm a load. They are read as the interface
document, section 5.1, describes, with ``adc_clk`` stopped or after a load
at a marked sample, as ``+test=epochs`` does.

5.5 Cancel an armed load
------------------------

An acquisition load that is armed but no longer wanted is withdrawn before
its epoch with ``LOAD_CANCEL``. ``+test=loads`` cancels armed channels in
this way while samples flow:

1. Write ``LOAD_CANCEL`` with the bits of the channels to disarm. Bits
   written 0 leave their channels as they are.
2. Read ``LOAD_AT_EPOCH``. The bits of the cancelled channels read 0, and
   the other armed channels keep theirs.
3. Pulse ``epoch``. The cancelled channels run on from their running state,
   and the channels still armed load at the marked sample.

A cancel is always in time when the ``ring_load`` time of its frame ends
before ``epoch`` rises, because the marked sample reaches the lanes after a
delay that the specification derives in section 2.3. A cancel that executes
in the cycle of a channel's marked sample or later comes too late and the
load applies. The response is 0x8 and ``LOAD_AT_EPOCH`` reads 0 after the
epoch in both cases, so neither tells the host whether the cancel acted. The
host therefore sends a cancel that must act in a frame that ends before the
epoch. Where it cannot, it lets the epoch pass and reads ``LOAD_AT_EPOCH``,
and where it must know whether a channel loaded, it reads that channel's
running state with ``adc_clk`` stopped, as the interface document, section
5.2, describes.

A cancel leaves ``LOAD_NOW`` and ``LOAD_STEPS`` requests alone. A channel that
was loaded with ``LOAD_NOW`` while armed keeps that state when it is
cancelled once the ``LOAD_NOW`` has applied, while a ``LOAD_NOW`` still
pending takes the shadows as they are at its own sample. The interface
document, section 6, gives the outcome where a cancel meets a marked
sample, an arm or a reset.

6 Integration
=============

An integration starts at the first marked sample that finds the engine in
IDLE or WAIT_EPOCH with ``CTRL.RUN`` set, and that sample counts 1, or 1 plus
the drops from the epoch's own sample where that was dropped. Each later
sample counts 1 plus its drop tag, and the sample at which the count
reaches or passes ``INT_LEN`` is the last one accumulated. ``INT_LEN`` is
taken at the first sample, so a write during an integration applies to the
next one (``+test=epoch_readout``). The engine then drains the last writes, reads the
frame out and waits for the next marked sample. The runs observe the end of
an integration as listed below.

===========================================  ===================================================  =====================
Event                                        Seen by the host                                     Run
===========================================  ===================================================  =====================
last sample accumulated                      ``STATUS`` state DRAIN, for about 16 ``clk`` cycles  ``epochs``
frame read out                               16 histogram blocks on the bus, state READOUT         ``workload``, ``bins``
readout ended                                ``FRAME_COUNT`` counts in the cycle after READOUT     ``exact_cycles``
``CTRL.RUN`` cleared during an integration   it runs to its end and is read out, then IDLE        ``databits``
marked sample during DRAIN or READOUT        armed loads apply, no integration starts             ``epoch_readout``
===========================================  ===================================================  =====================

A frame takes about 130 us to drain and read out, and a marked sample in
that time starts nothing. With one epoch per second at 30 Msps, an
``INT_LEN`` of 30,000,000 would therefore integrate only every other second.
An ``INT_LEN`` of 29,990,000 leaves 10,000 samples (333 us) for the readout,
so every epoch starts an integration. The runs use lengths of 1 to 9,200
samples, so these figures follow from the rules above and are not simulated.

7 Prompt dumps and histogram frames
===================================

7.1 Capture
-----------

The readout bus is source-synchronous. ``rd_data``, ``rd_valid`` and
``rd_first`` change with the rising edge of ``rd_clk`` and the board captures
them at the next rising edge, as the testbench's monitor does in every run.
The budget at the pins is that of the pin table. In S20 the outputs changed
0.50 ns (fast corner) to 4.8 ns (slow corner) after ``rd_clk`` rose at the
pins, into 10 pF, so a receiver has about 12 ns of setup and 0.50 ns of hold
before trace skew. ``rd_clk`` should be routed with the bus and matched to it.

7.2 Packets
-----------

The receiver finds a packet by ``rd_first`` and reads words while
``rd_valid`` is high. A prompt dump is 5 words and a histogram block 481
words, and the header's kind tells them apart. A shorter packet was cut by a
reset and is discarded. Between packets ``rd_valid`` is low for at least one
cycle, and an idle bus carries all zeros. The header and word order are
given in the specification, section 3.2. Inside a packet the words come on
every ``rd_clk`` cycle, so the receiver must accept a block at 60 Mwords/s
and a frame of 7,696 words in 128.5 us.

A frame is one block per channel, channels 0 to 15 in order. Its blocks
carry the frame count since the engine reset, modulo 256, as their sequence
number, and ``+test=bins`` fills every bin of every type. The readout clears
the memories as it reads them, so each frame holds one integration only.

Prompt dumps are sent while ``CTRL.DUMP_EN`` is 1. Dumps go out between
blocks, lowest channel first, and a dump waits at most 9.8 us: the rest of
the block being sent, the next block where the dump comes in the last 27
cycles of a block, and the dumps of lower channels ahead of it
(specification, section 3.2). ``+test=workload`` streams the dumps of all 16
channels during an integration and checks that no block starts between
36 cycles after the sample that follows a dump's sample is played and the
dump's packet. Each channel numbers its dumps from 0 after an engine
reset. A dump that overwrote an older one still pending carries the flag,
and the host then sees a gap in the sequence. A dump made while ``DUMP_EN``
is 0 is not sent but still counts in the sequence, which
``+test=databits`` shows by clearing ``DUMP_EN`` during an integration and
setting it again. ``DUMP_PENDING`` shows the dumps waiting.

In a histogram block the flag reports a bin that saturated. No run
saturates a bin, so this flag is checked against the reference model in the
model tests only.

8 Drop count
============

The host counts the samples of an interval by reading ``SAMPLE_COUNT`` and
``DROP_COUNT`` at its start and end. ``+test=workload`` and ``+test=overflow``
do this around their sample streams:

1. Read ``SAMPLE_COUNT`` and then ``DROP_COUNT``.
2. Let the samples run.
3. Read ``SAMPLE_COUNT`` and then ``DROP_COUNT`` again.

The two differences add up to the samples captured, and the drop count
difference is the number dropped. ``+test=workload`` finds none at
``clk/4``. ``+test=overflow`` runs ``adc_clk`` at 10, 20, 24 and 31 ns in bursts
and finds drops, with phases and sums equal to the model's.
``STATUS.DROPPED`` is 1 while ``DROP_COUNT`` is not 0. ``DROP_COUNT``
saturates and is cleared only by ``rst_n`` and the engine reset. Samples lost
in a sample-port reset are not counted (``+test=resets``).

Up to three drops in a row are bridged, because the next stored sample
advances every NCO by the missed steps. A mark moved past drops keeps its
offset from the epoch's own sample, so loads and integrations at the epoch
are exact across drops as well.

9 Resets in operation
=====================

The host has two soft resets, and ``rst_n`` can also be pulsed in operation.
Each is performed in operation by the runs listed below.

=================  ==============================  ============================================  ====================================
Reset              Host action                     Effect                                        Runs
=================  ==============================  ============================================  ====================================
Engine reset       write ``SOFT_RESET`` with 0x1   engine and sample port cleared, packet on     ``epoch_readout``, ``resets``,
                                                   the bus cut, clear pass, and shadows,         ``reset_min``, ``registers``
                                                   ``CTRL`` and ``INT_LEN`` kept
Sample-port reset  write ``SOFT_RESET`` with 0x2   FIFO emptied, 7 to 24 samples lost at         ``resets``, ``reset_min``,
                                                   30 Msps, engine keeps running                 ``epochs``
``rst_n``          low for at least 200 ns         whole chip, first command refused             ``reset_min``, ``resets``,
                                                                                                 ``ring_chain``, ``exact_cycles``
=================  ==============================  ============================================  ====================================

After an engine reset, ``+test=epoch_readout`` restarts as follows:

1. Write ``SOFT_RESET`` with 0x1. The packet on the bus is cut, and nothing
   is sent for the 32 ``clk`` cycles of the reset.
2. Read ``STATUS`` until ``CLEAR_DONE`` is 1.
3. Read ``FRAME_COUNT`` and ``DUMP_PENDING`` (both 0), ``CTRL`` and ``INT_LEN``
   (kept).
4. Write the shadows for the next marked sample and write ``LOAD_AT_EPOCH``.
5. Pulse ``epoch``. The next frame and the dumps carry sequence numbers from
   0.

Commands to the engine's registers are answered 0x9 while the engine reset
lasts, and the register file answers as usual. The reset ends long before
the next frame executes, so the host does not meet this refusal in
operation, and ``+test=resets`` reaches it by holding ``clk``. A sample-port
reset leaves the NCOs of every channel behind by the lost samples, so the
host reloads the channels at the next epoch.

10 Scan test
============

Under ``test_mode`` every domain runs on ``clk``, the reset synchronizers pass
``rst_n`` straight through and the soft resets are blocked. The clock gates
take ``scan_en`` as their test enable, so every gate passes every edge while
the chains shift. Eight chains run from ``adc_i[k]`` to ``rd_data[k]`` and
hold 1,456 to 1,458 flip-flops (own checks of S20 on the routed layout). The
154 flip-flops of the spare groups have tied inputs and stand in no chain.
``make scan-shift`` traces every chain in the netlist and shifts it with the
conditions below, from flip-flops at unknown values.

===================================  =========================================================
Signal                               Condition
===================================  =========================================================
``test_mode``, ``scan_en``           1
``rst_n``                            1 throughout
``clk``                              50 ns period (20 MHz), rising edge at the cycle start
``adc_i[7:0]``                       changed 35 ns into the cycle, 10 ns after the falling edge
``rd_data[7:0]``                     sampled 10 ns into the cycle
``adc_clk``, ``ring_clk``, other     0
inputs
===================================  =========================================================

Each chain is fed three times the longest chain's length (4,374 cycles), and
a chain of ``L`` flip-flops must give out every bit exactly ``L`` cycles after
it went in. One load of the longest chain takes 72.9 us. The first flip-flop
of each chain is clocked on the falling edge, so a scan input must be stable
across the falling edge of ``clk``. The simulation has no cell delays, and its
output strobe at 10 ns stands for any time after the outputs settle. On a
tester the timing follows the shift-mode constraints, in which a scan input
may change up to 20 ns after the rising edge and a scan output is valid in
the last 20 ns before the next one. The flush passed on the routed netlist
of S20. The check covers shifting only. Capture cycles and test patterns are
not simulated, and shift timing is left to static timing.

11 Board load and pads
======================

Every output, ``rd_clk`` and ``ring_dout`` included, is timed into 10 pF, the
load that the constraints of both modes set on all outputs. The output pads
(``sg13g2_IOPadOut16mA``) carry a Liberty capacitance limit of about 2 pF,
but their delay and transition tables are characterized from 1 to 15 pF.
The sign-off configuration therefore lists the outside pin of each
output pad as a board load (``[[timing.macro_pin]]``), and the electrical
check holds it to the range of its tables in place of the limit. The delays
at 10 pF are read within the characterized range, not extrapolated, and the
output budgets hold with them at every corner. The readout's setup slack was
+4.35 ns at the slow corner and its hold slack +0.50 ns at the fast corner
(S20), and the electrical check passed in S20. The pad's
tables give rise and fall times of about 3.5 to 3.8 ns at 10 pF at the slow
corner, which the receivers on the board must accept.

The forwarded ``rd_clk`` leaves from the divider ahead of the ``clk_rd``
tree, because at 10 pF an output pad falls up to 0.62 ns sooner than it
rises. The data registers therefore launch after ``rd_clk`` leaves, which
keeps the board's hold (specification, section 6).

12 Power, IR drop, decap and spares
===================================

12.1 Power
----------

Power was computed in S20 on the routed netlist with extracted parasitics and
the activity of ``+test=workload``, at the typical corner (1.2 V, 25 C). It is
an estimate, for three reasons. The analysis uses the typical corner only.
The SRAM power comes from the kit's scalar energies per access, and the
activity comes from a simulation without cell delays, so glitches are left
out. The split below sums the sign-off command's power of each instance by
cell class (``flow/power_table.py``).

==================  ========  ========  ===================================================
Class               Cells     Power     Contents
==================  ========  ========  ===================================================
Flip-flops          11,806    16.08 mW  the 11,652 scan flip-flops of the chains and the
                                        154 of the spare groups
Clock gates         188       0.37 mW   the gates of the specification, section 6.1
Clock tree buffers  2,533     6.66 mW   the buffers that the clock tree builder adds
Pads                65        12.23 mW  signal and supply pads, mostly the 20 outputs
                                        driving 10 pF
SRAMs               8         0.79 mW   the histogram memories
Other logic         129,638   6.30 mW   logic gates, placement, repair and hold buffers,
                                        the spare groups' gates, and the tie, filler,
                                        decap, antenna and pad filler cells
Total                         42.42 mW
==================  ========  ========  ===================================================

Of the other logic, 94,449 cells are tie, filler, decap, antenna and pad
filler or corner cells, which draw 3 uW together. The few buffers that the
flow places on clock paths under names of its own (at the divider, the
readout clock and the SRAM clock pins) and the clock multiplexers also
count as other logic, with 0.1 mW together.

Release 1.2 took 73.2 mW in S11, and release 1.3.3 stays within its goal of
at most 51.2 mW (specification, section 9). Its clock gates stop a bank and
its part of the clock tree in every cycle in which the bank keeps its
value. The channel state and the prompt sums now stay in place instead of
rotating, and each channel's entry is clocked only in its own slot. The
selects that read the entries in place are most of the rise of the other
logic, from 3.11 mW in S11 to 6.30 mW in S20. The pads take the same 12.2 mW as
before, now 29% of the total.

The figure is the mean over the whole run of 623.1 us, which includes the
ring programming and the frame readout. Samples flow for about 174 us of it,
and the 16 channels accumulate for 3,000 samples (100 us). The power while
all channels accumulate is not reported on its own.

12.2 Static IR drop
-------------------

The limit is 2% of the supply at 1.25 times the workload's power, which is
1.6% at the workload's own power. The design is one flat level and takes the
whole limit. S20 fed VDD and VSS at the bond pins of their six supply pads
each, where the bond wires land, and found the drops below at the
workload's power of section 12.1.

======  ==============  =======  =====
Net     Drop            Limit    Run
======  ==============  =======  =====
VDD     0.190%, 2.3 mV  1.6%     S20
VSS     0.171%, 2.1 mV  1.6%     S20
======  ==============  =======  =====

The drop is static and rests on the estimated power. It scales with the
current, so it stays within the limit up to 8.4 times that power. The pads'
own current is left out, and IOVDD and IOVSS feed no logic cell or SRAM, so
no drop is computed for them.

12.3 Decap and spare cells
--------------------------

``make check-layout`` on the routed layout of S20 gives the figures below.
Each of the 77 spare groups holds two a21oi, so that a change needing one
such gate per channel uses eight groups instead of sixteen. The global-route
stage moves each group, as far as the flops that only it covers allow, to
the emptiest 100 um window of the density check. No change has used a
spare yet.

=================================  ==================================  ===============================
Item                               Measured                            Target
=================================  ==================================  ===============================
Decap share of cell area           4.44%                               at least 4%
Decap in 200 um bins with logic    in all 83 bins, least 0.3% of the   present in every region of
                                   bin's logic                         logic
Spare cells                        2.16% of cell area, 1,386 cells in  about 2%
                                   77 groups
Farthest flip-flop from a group    181.2 um                            at most 200 um
Spare inputs tied                  2,464 of 2,464                      all
Reach of the unused groups         farthest flip-flop 181.2 um, 77 of  at most 200 um
                                   77 groups unused
=================================  ==================================  ===============================

12.4 Corners
------------

Timing is checked at slow (1.08 V, 125 C) for setup and at fast (1.32 V,
-40 C) for hold, and the typical corner is run as well. The kit gives the SRAM's
fast view only at -55 C, so the fast corner uses that view for the SRAMs.
Hold at the SRAM pins at the fast corner therefore rests on a view 15 C
colder than the rest of the corner. The worst hold path of S20 at the fast
corner (+0.084 ns), from lane 3's input register ``in_q`` to its S1
register ``s1_q``, touches no SRAM. In S12 the least hold slack of a path
that starts or ends at an SRAM pin was +2.07 ns; it was not read again for
S20, whose sign-off passed hold on every path.

13 Reserved notch
=================

The core is an L. Its north-east corner, 0.941 x 0.764 mm or 16.6% of the
core rectangle, holds no cells, rows, power grid or routing and is
obstructed from Metal1 to TopMetal2 (own checks of S20 on the routed
layout). It is kept for the on-die ADC of the next revision, so
that the pinout and the board carry over (specification, section 8). Five
east signal pads (``rd_data[11]`` to ``rd_data[15]``) face the notch, and
their wires run outside the core.

14 Verification status
======================

14.1 Sequences and runs
-----------------------

The host sequences of these notes map to the runs below.

=============================================  =======================================  =======
Sequence                                       Run                                      Section
=============================================  =======================================  =======
Clock ratio, sustained rate                    ``workload``                             2
Power-up and reset                             every run, ``reset_min``,                3
                                               ``exact_cycles``, ``make fourstate``
Ring frames on a chain, no-ops, silent chips   ``ring_chain``                           4
Acquisition load at an epoch                   ``workload``, ``loads``, ``epochs``      5.2
Step update during tracking                    ``loads``                                5.3
Load with ``adc_clk`` stopped                  ``loads`` (with ``now_pending``),        5.4
                                               ``epochs``
Cancel of an armed load                        ``loads``                                5.5
Start and end of an integration                ``workload``, ``epochs``, ``databits``,  6
                                               ``epoch_readout``, ``exact_cycles``
Prompt dumps and histogram frames              ``workload``, ``bins``, ``databits``,    7
                                               ``epoch_readout`` (with
                                               ``readout_stop``), ``overflow`` (with
                                               ``sample_gaps``), ``exact_cycles``
Saturated bin and its header flag              ``make saturation``                      7
Drop count                                     ``workload``, ``overflow``, ``resets``,  8
                                               ``epochs``
Resets in operation                            ``resets``, ``reset_min``,               9
                                               ``epoch_readout``, ``epochs``
Scan shift                                     ``make scan-shift``                      10
=============================================  =======================================  =======

14.2 Sequences that no run performs
-----------------------------------

The following are needed by the board or the host, and no run performs them:

- the ramp and order of the core and I/O supplies
- ``ring_load`` held for the six-cycle minimum only
- chains longer than five chips, or of several real chips (the neighbours
  are models that know ``ID`` and ``SCRATCH`` only)
- step updates of all 16 channels in every code period
- integrations at the default ``INT_LEN`` of 30,000,000, or epochs one second
  apart
- scan capture cycles and test patterns

14.3 Sign-off run S20
---------------------

The chip is signed off under the release bars. S20 is one ``make signoff``
from a clean clone of commit ``987a9b2``, release 1.3.3, with an empty
build folder. It checked the free disk space, synthesized the RTL, took it
through the flow to the routed layout (DEF sha256 ``04556e947a79``) and a
GDS with seal ring and fill, and ran the project's own checks, the gate
proofs, the testbench against release 1.3.1, the bench and saturation run
at 6.25 ns on the RTL and the netlist, the testbench with each clock gate
held shut and held open, the load-mask proof, the sign-off command with
``--release`` and the hand-off views, in 105 minutes. Every own check
passed, and the sign-off command gave SIGNOFF PASS with 31 checks passed,
the lock check among them.

The results of S20 are listed below.

===================================  ======  ===================================================
Check                                Result  Figure
===================================  ======  ===================================================
Testbench on the RTL                 passed  12 runs, four going on with further cases,
                                             30.001 Msps sustained at 8.333 ns
Testbench at 6.25 ns                 passed  12 runs on the RTL and the synthesized netlist,
                                             40.000 Msps; saturation run on both
Testbench against release 1.3.1      passed  13 runs keep their verdicts, 49 of 283 lines
                                             differ, each with its reason
Gate-level runs                      passed  12 runs on the synthesized and the final netlist,
                                             each from four start states
Coverage                             passed  lines 99.3%, branches 98.0%
Mutants at the release bars          passed  86.7% of all, 85.0% of control, by the design's
                                             own testbench
Planted faults                       passed  7 of 7 fail their runs
Saturation run                       passed  two bin words at both limits, flag set and cleared
Equivalence to synthesis and RTL     passed  functional mode
Clock gates held shut                passed  each of the 188 gates fails a testbench run, and an
                                             idle gate added to a copy is reported as missed
Clock gates held open                passed  154 fail a run, 33 power-only pass, one not judged
Power-only gates proved              passed  32 of 33 proved at their units, ``u_cg_command``
                                             listed; each unit's job fails on another gate
Setup and hold, both modes           passed  +0.900 ns (slow corner), +0.084 ns (fast corner)
Power grid and static IR drop        passed  0.190% VDD, 0.171% VSS (estimate)
Power and goals                      passed  42.4 mW (estimate), goal at most 51.2 mW
LVS                                  passed  with pads, seal ring and fill
DRC with pads, seal ring and fill    passed  0 markers, density within rules on every layer
Figure record                        passed  16 of 16 items against ``runs/signoff.csv``
Floorplan, decap and spare checks    passed  sections 12.3 and 13, and seven broken copies of
                                             the layout each fail their own check
Scan shift and four-state check      passed  8 chains, outputs known from 300 ns
Hand-off views                       passed  LEF, Liberty and SPEF of every corner read back
===================================  ======  ===================================================

The records are in ``runs/``.

14.4 Open items
---------------

The items below are open after S20.

======================================  ==============  ================================================
Item                                    State           Reason
======================================  ==============  ================================================
Mutant 31                               caught beside   It drops the saturation flag of channel 9.
                                        the bench       ``make saturation`` catches it, but that run
                                                        is too long for the bench, so the sign-off
                                                        command counts it as a survivor.
Mutants 5 and 105                       survivors       They hold ``lane_clk_en`` at 1, which answers a
                                                        NOW read a few cycles sooner inside the chip;
                                                        only the ring handshake hides it at the pins,
                                                        and no proof of them converged.
Mutants 1, 98, 102 and 11               proved          Each is proved equivalent at its unit's outputs
                                        equivalent      (``tools/mutant_proofs``), 11 in functional mode
                                                        only, and no whole-chip proof finished.
``u_cg_command``                        no proof        Its job needs the ring stage and did not
                                                        converge; the bench runs judge it.
``u_cg_frame_count`` held open          not judged      It shows only after 65,536 frames.
Routing margin                          close to the    The routed utilization is 54.4% against 55%,
                                        ceiling         and the densest placement window 76.2%
                                                        against 77.5%.
Sequences that no run performs          no run          Listed in section 14.2.
Power and IR drop                       estimate        Typical corner only, scalar SRAM energies,
                                                        activity without cell delays (section 12.1).
IR drop of IOVDD and IOVSS              not analysed    They feed no logic cell or SRAM, and the pads'
                                                        own current is left out.
Inside the kit's SRAM and pad cells     not checked     DRC and LVS take them as black boxes.
Antennas at the output pads' inputs     not checked     The kit's LEF gives no gate area for them.
Equivalence in test mode                not checked     The proof holds ``scan_en`` and ``test_mode`` at
                                                        0. Shifting is covered by section 10.
======================================  ==============  ================================================
