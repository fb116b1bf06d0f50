.. ---------------------------------------------------------------------------
.. specification.rst : sqm_chip design specification
.. ---------------------------------------------------------------------------

=======================
sqm_chip specification
=======================

1 Design
========

sqm_chip is the chip-shape reconstruction engine of a GNSS signal-quality
monitor. It takes 8-bit I and Q samples from an external ADC, wipes off the
carrier of each tracked satellite, and accumulates the wiped-off samples into
histograms of the GPS L1 C/A chip shape around every code transition. A
reference receiver steers the 16 channels over a daisy-chained register ring
and reads prompt correlations and histogram frames from a 16-bit
source-synchronous output bus.

The core clock is 120 MHz. Every sample gets four core cycles, and in each
cycle each of the four lanes serves one of its four channels, so the engine
sustains exactly 30 Msps. The chip is one flat level with 65 pads, eight
two-port SRAMs of 512 x 32 bits and about 30,000 standard cells, built in IHP
SG13G2 with Metal1 to Metal5, TopMetal1 and TopMetal2. The lane count
``NUM_LANES`` is 4 and sets the size, with ``4 * NUM_LANES`` channels and
``2 * NUM_LANES`` SRAMs.

1.1 Units
---------

The units are listed below with their modules and cell estimates. SRAMs,
clock gates, clock multiplexers and synchronizers stand behind wrappers.

==================  ==================================  ================================================  ===================
Unit                Modules                             Function                                          Cells (estimate)
==================  ==================================  ================================================  ===================
Pad ring            ``sqm_chip``, ``test_mux``          65 pads, scan outputs on the readout pads         pads
Sample port         ``sample_port``, ``sample_fifo``    capture on ``adc_clk``, 8-word asynchronous FIFO  5,000 with ring and
                                                                                                          readout
Channel bank        ``channel_state``, ``ca_code_gen``  carrier and code NCOs, C/A generator, shadows     8,500
Lanes               ``lane``, ``wipeoff``,              wipe-off, bin and type, read-add-write of two     12,000 for four
                    ``bin_classify``, ``hist_update``   SRAMs
Prompt correlators  ``prompt_corr``                     I and Q sums per code period, dump registers      2,700
Histogram memories  ``hist_ram``                        wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``    two per lane
Readout             ``readout``, ``readout_tx``         frame sequencer, packets, transmitter             in the ports
Register ring       ``ring_stage``, ``reg_file``        48-bit shift stage, register file, reset timers   in the ports
Control             ``engine_ctrl``                     slot counter, sample issue, integration, clear    1,800
Wrappers            ``clock_gate``, ``clock_mux``,      kit cells behind stable names
                    ``clock_div2``, ``sync_bit``,
                    ``reset_sync``
==================  ==================================  ================================================  ===================

Each lane instance (``u_core/u_lane0`` to ``u_lane3``) holds its four channels'
state, its prompt correlators, its datapath and its two SRAMs, so that the NCO
state of a lane is placed beside its own memories. The register map is written
once in ``regmap/sqm_regs.yaml``. The generator ``regmap/gen_regmap.py`` derives
the SystemVerilog package, the reference model's table, the host header and
the register tables in ``doc/registers.rst`` from it.

This specification gives the design, its derivations and its physical plan.
What is seen at the ports and registers, including the outcome of requests
that meet on one address or resource, is specified in ``doc/interface.rst``.

2 Engine operation
==================

2.1 Sample port
---------------

The ADC's I and Q are captured on every rising edge of ``adc_clk`` and written
into the FIFO at the next ``adc_clk`` edge. The FIFO holds 8 words of 21 bits
(2-bit mark offset, mark, 2-bit drop tag, Q, I) and crosses into ``clk`` with Gray-coded 4-bit
pointers and two-flop synchronizers in each direction. The engine issues at
most one sample every four ``clk`` cycles, at slot 0, whenever the FIFO is not
empty. The sample rate is therefore limited to ``clk/4``, which is 30 Msps at
120 MHz. When the FIFO is empty the slots stay idle and no NCO advances, so
NCO steps are written per sample, not per unit of time.

When the FIFO is full, the write side drops the sample and counts it in a
2-bit saturating tag. The tag travels with the next stored sample and is then
cleared. At that sample every NCO advances by ``1 + tag`` steps, so carrier and
code phase stay continuous and only the dropped samples' histogram and prompt
contributions are lost. ``DROP_COUNT`` adds the tag of each issued sample in
``clk``, so no counter crosses between clocks. Phase stays continuous as long
as no more than three samples are dropped between two stored ones. The
engine frees a word every four ``clk`` cycles, and the write side sees it up
to one ``adc_clk`` period late, so this holds for any ``adc_clk`` up to three
quarters of ``clk`` (90 MHz at 120 MHz), far above the port's 30 MHz.

``epoch`` is synchronized into ``adc_clk`` and edge-detected. The
synchronizer and the detector's history reset to 1, so an ``epoch`` that is
already high when the sample-port reset ends is no edge. The sample
captured at the first ``adc_clk`` rising edge after the detector fires carries
the mark. If that sample is dropped, the mark moves to the next stored sample
in the same way as the drop tag, and takes with it a 2-bit mark offset ``u``
(change C5):
the number of samples from the epoch's own sample to the stored one, which is
the number of drops from the marked sample on (saturating at 3). A sample that
is captured marked and stored has ``u = 0``, whatever its tag, since the drops
in its tag came before the epoch. A second epoch before the first mark is
stored merges with it, and ``u`` counts from the first, also where the second
epoch's own sample is the stored one. A sample-port reset clears a pending
mark with the tag. A marked sample
applies armed epoch loads and starts integrations (sections 2.3 and 2.7), and
both refer to the epoch's own sample: a load advances the shadows by ``u``
steps, and an integration's first sample counts ``1 + u``.

2.2 Channels
------------

Channel ``ch = 4k + s`` is served by lane ``k`` in slot ``s``. Each channel holds
the state listed below. The shadows are written over the ring and are reset
by ``rst_n`` alone. The running state is reset by ``rst_n`` and by the engine
reset.

==============  =====  =================================================
State           Bits   Meaning
==============  =====  =================================================
``carr_phase``  32     carrier phase, 2^32 is one cycle
``carr_step``   32     carrier phase step per sample
``code_phase``  32     fraction of the current chip, 2^32 is one chip
``code_step``   30     code phase step per sample, below 0.25 chip
``g1``, ``g2``  10+10  C/A generator registers at chip ``n - 2``
``chip``        10     chip index ``n``, 0 to 1022
``prompt_i/q``  32+32  prompt sums of the current code period
``data_sign``   1      sign of the last dumped prompt I sum (1 means -1)
==============  =====  =================================================

At each issued sample with tag ``t``, a channel that is not loaded advances its
carrier phase by ``(1 + t) * carr_step`` modulo 2^32. Its code phase advances by
``(1 + t) * code_step`` as a 33-bit sum. Since ``code_step`` is below 2^30 and
``1 + t`` is at most 4, the sum carries at most once. On a carry, G1 and G2 shift once and the chip index
advances, wrapping from 1022 to 0. That wrap is the code epoch at which the
channel dumps its prompt sums. The carrier frequency is ``carr_step * fs / 2^32``
and the code rate ``code_step * fs / 2^32``, so the nominal 1.023 Mchip/s at
30 Msps is a code step of 146,458,385 (0x08BAC711).

Bit ``k - 1`` of G1 and G2 holds stage ``k``. G1 shifts as
``g1' = {g1[8:0], g1[2] ^ g1[9]}`` and G2 as
``g2' = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]}``. The loaded G1
and G2 are the generator states at chip ``n - 2`` (change C4), and the five-chip
window is read from their stages 10 to 6 as shown below. The window is
therefore correct from the first sample after a load and needs no state of its
own. A chip value of 0 means +1 and 1 means -1.

===========  =================
Window chip  Value
===========  =================
``c[n-2]``   ``g1[9] ^ g2[9]``
``c[n-1]``   ``g1[8] ^ g2[8]``
``c[n]``     ``g1[7] ^ g2[7]``
``c[n+1]``   ``g1[6] ^ g2[6]``
``c[n+2]``   ``g1[5] ^ g2[5]``
===========  =================

2.3 Loads
---------

A channel is never programmed piecemeal while it runs. The host writes the
shadows and then requests one of the loads below, which takes effect at one
sample of the channel.

=========  ==============================  =============================================================
Load       Requested by                    Effect at its sample
=========  ==============================  =============================================================
Full load  ``LOAD_NOW`` (next sample) or   phases, chip index, G1, G2 and both steps copied from the
           ``LOAD_AT_EPOCH`` (next marked  shadows, data sign from ``CODE_STATE`` bit 30, prompt sums
           sample)                         restarted, no dump; on a marked sample with mark offset
                                           ``u`` the shadows are advanced by ``u`` steps, on an
                                           unmarked sample with drop tag ``t`` by ``t`` steps, as a
                                           running channel advances (a carry shifts G1 and G2 and
                                           moves the chip index on, without a dump)
Step load  ``LOAD_STEPS`` (next sample)    carrier and code steps copied from the shadows, then the
                                           normal advance with the new steps (change C1)
=========  ==============================  =============================================================

A full load takes precedence over a step load at the same sample and consumes
it. The step load lets the host's tracking loops change frequency at every
code period while phases, chip index, G1, G2, prompt sums and data sign keep
running. The epoch load applies exactly at the marked sample (change C3), so
the host knows the sample at which a channel's new state holds: the epoch's
own sample, even where that sample was dropped. A load at an unmarked sample
refers to the first sample captured after the previous issued one. A full
load's prompt sums hold only the loaded sample's contribution.

An armed epoch load can be withdrawn before its marked sample by a write to
``LOAD_CANCEL`` (change C6). Each channel has one armed flag, which
``LOAD_AT_EPOCH`` reads back. The events that change it are listed below.

=============================================  ===================================================
Event                                          Armed flag
=============================================  ===================================================
``LOAD_AT_EPOCH`` written with the channel's   1 from the third to the sixth cycle after the write
bit set                                        executes, when the held mask reaches the lanes
the channel's marked sample                    0 after the sample, unless an arm reaches the flag
                                               in the same cycle, and the full load applies
``LOAD_CANCEL`` written with the channel's     0 from the cycle after the write executes, also
bit set                                        where an arm or a marked sample meets it
engine reset or ``rst_n``                      0
sample-port reset                              unchanged
=============================================  ===================================================

The masks of ``LOAD_NOW``, ``LOAD_STEPS`` and ``LOAD_AT_EPOCH`` are held in the
register file until the next slot-3 cycle, in which the engine pops a sample
from the FIFO, so that every channel of a mask acts at the same sample. A
cancel is not held. Its mask reaches the armed flags of every lane in the
cycle in which the write executes. The S0 stage chooses its adder operands,
the running state or the shadows, one cycle ahead of the channel's sample,
and it reads the armed flag as it will be in that sample. For an armed
channel the outcome therefore depends on the cycle in which the cancel
executes:

- In any cycle before the cycle of the channel's marked sample, the channel
  is disarmed and the marked sample loads nothing.
- In the cycle of the marked sample, the cancel comes too late. The load
  applies, because its operands were chosen in the cycle before, and the
  flag is 0 afterwards in either case.

The four channels of a lane reach S0 in four consecutive cycles, so a cancel
that executes while a marked sample passes through S0 can stop the load of
some channels of its mask and not of the others. A cancel of a channel that
is not armed has no effect. A cancel never touches a ``LOAD_NOW`` or
``LOAD_STEPS`` request. A channel that the host loads with ``LOAD_NOW`` while
it is armed, and cancels once the ``LOAD_NOW`` has applied at the channel's
next sample, runs on from the ``LOAD_NOW`` state, and the next marked sample
no longer copies the shadows into it. A ``LOAD_NOW`` that is still pending
takes the shadows as they are at its own sample, also where that sample is
marked.

An arm and a cancel of one channel act in the order in which their commands
execute. An arm has reached the flag at most six cycles after its write
executes. The ring stage raises no new request before the previous
acknowledge has crossed into ``ring_clk`` and ``ring_load`` has risen again, so
two commands execute more than two ``ring_clk`` periods (24 cycles) apart. An
arm and a cancel therefore never reach a flag in the same cycle. If they
did, the cancel would win.

An arm can meet the clear by a marked sample, however. The mask held for a
pop cycle ``P`` reaches the flags at the edge that ends ``P + 1``, which is the
S0 cycle of the slot-3 channels for the sample popped in ``P - 4``. Where that
sample is marked and the channel is armed, the arm wins over the clear. The
load applies at the marked sample, and the flag stays 1 for the next marked
sample, because a write that executes in or after the pop cycle of a sample
acts at a later sample. A cancel that reaches the flag in the same cycle
wins over both and leaves it at 0, although the load at the marked sample
still applies.

A cancel is in time for a channel only if it executes before the cycle ``M``
in which the channel's marked sample is in S0. The delay from the rise of
``epoch`` to the start of ``M`` is derived below for an ``adc_clk`` period
``Ta``, a ``clk`` period ``Tc`` and a channel in slot ``s``.

=========================================================  =================  =====================
Step                                                       Shortest           Longest
=========================================================  =================  =====================
``epoch`` taken by the first synchronizer flip-flop        0                  ``Ta``
second flip-flop and edge detector, capture of the marked  ``2 Ta``           ``2 Ta``
sample
write into the FIFO                                        ``Ta``             ``Ta``
mark moved past ``d`` dropped samples (section 2.1)        0                  ``d Ta``, ``d <= 3``
write to the start of the pop cycle ``P``                  ``Tc``             ``31 Tc``
``P`` to ``M = P + 2 + s``                                 ``2 Tc``           ``5 Tc``
total                                                      ``3 Ta + 3 Tc``    ``(4 + d) Ta + 36 Tc``
=========================================================  =================  =====================

The write pointer crosses into ``clk`` through two flip-flops, so the read
side sees the new word in the second or third cycle that begins after the
write, and ``P`` is the first slot-3 cycle in which it is seen with no word
ahead of it. The write side stores a word only while its lagging copy of the
read pointer shows at most seven words in the FIFO, so at most seven words
are ahead of the marked one. They leave one per slot-3 cycle, and the marked
word leaves at the latest in the eighth slot-3 cycle that ends after the
write, which starts at most 31 cycles after it. The FIFO holds that many
words only while ``adc_clk`` runs faster than ``clk/4``, as it can within the
clocks' tolerance (section 5.3).

At 30 Msps and 120 MHz the marked sample reaches S0 between 125 ns and
433 ns after ``epoch`` rises, or up to 533 ns where the mark has moved past
three drops. A cancel that executes before ``epoch`` rises is therefore
always in time, and one that executes after the longest delay is always too
late.

2.4 Lane pipeline
-----------------

A global two-bit slot counter runs in every cycle, and all lanes work in
lockstep. The stages of one channel update are listed below. Edge ``E`` is the
edge at which the SRAM latches the read address.

=====  ======================================================================  =====================
Stage  Work                                                                    Ends at
=====  ======================================================================  =====================
S0     load selection, NCO advance, code shift, rotation of the channel state  E-2
S1     sine and cosine of the carrier phase, wipe-off, bin, type, address      E-1
S2     SRAM read on port B, address from a falling-edge register               E (launch at E-0.5)
S3     DOUT captured beside the macro pins                                     E+1
S4     32-bit saturating add, full cycle                                       E+2
S5     SRAM write on port A from falling-edge registers                        E+3 (launch at E+2.5)
=====  ======================================================================  =====================

The same channel's next read is at ``E+4``, one cycle after its write, so the
memory needs no bypass. The SRAM inputs need up to 1.2 ns of hold at the slow
corner and 0.46 ns at the fast corner, which the falling-edge launch meets with
half a period. Each channel's state lives in an entry of its own, which is
clocked only at the end of that channel's S0 with a sample (section 6.1), and
S0 reads the entry of its slot. Each lane registers the
sample, the slot and the load masks in an input stage, so the channel of
slot ``s`` is in S0 in the cycle after the slot counter shows ``s``. Only the
mask of ``LOAD_CANCEL`` bypasses the input stage (section 2.3). An S0 cycle
without a sample leaves its channel's entry unchanged, whatever the operand
registers hold. The S0 operand registers take the next channel's entry, or its
shadow for a load, a cycle ahead, and a 14-bit register on the lane clock
gives S1 the carrier index, code fraction, chip window and data sign of the
channel that has just left S0, so no slot select lies ahead of the wipe-off.

Wipe-off uses the top four bits ``p`` of the carrier phase after the load or
advance, with the tables ``C[p] = round(8 cos(2 pi p / 16))`` and
``S[p] = round(8 sin(2 pi p / 16))``:

.. code-block:: text

   C = { 8,  7,  6,  3,  0, -3, -6, -7, -8, -7, -6, -3,  0,  3,  6,  7}
   S = { 0,  3,  6,  7,  8,  7,  6,  3,  0, -3, -6, -7, -8, -7, -6, -3}
   wi = I*C + Q*S
   wq = Q*C - I*S

This multiplies the sample by the conjugate of the NCO's carrier. Each product
fits 12 signed bits, and its magnitude is at most 1536 (128 x (6 + 6)).

2.5 Binning and classification
------------------------------

Binning uses the window ``c[n-2]`` to ``c[n+2]`` after the load or advance and
the top four bits ``f`` of the code phase. A chip is isolated when it differs
from both neighbours, ``iso(m) = c[m] != c[m-1] and c[m] != c[m+1]``. The rules
below are tried in order, and the first that matches selects the transition
``m`` and its type.

====  =================================  ============  ====================
Rule  Condition                          Transition m  Type
====  =================================  ============  ====================
a     ``iso(n)``                         n             ISO (2)
b     ``iso(n-1)``                       n - 1         ISO (2)
c     ``iso(n+1)`` and ``f >= 8``        n + 1         ISO (2)
d     ``c[n+1] != c[n]`` and ``f >= 8``  n + 1         RISE (0) or FALL (1)
e     ``c[n] != c[n-1]``                 n             RISE (0) or FALL (1)
f     ``c[n-1] != c[n-2]``               n - 1         RISE (0) or FALL (1)
g     none of the above                  no update
====  =================================  ============  ====================

For rules d to f the type is RISE when ``c[m] = 0`` (the value goes from -1 to
+1) and FALL when ``c[m] = 1``. The bin is ``8 + 16 * (n - m) + f``, from 0 to 39,
so the 40 bins of a transition cover half a chip before it to two chips after
it in steps of 1/16 chip. Rules a to c give the isolated chips precedence
within their window, so the isolated type fills all 40 bins. Rules b and c need
``c[n-2]`` and ``c[n+2]``, both in the window.

The number of updates that each bin receives per code period follows from the
code sequence alone. The reference model computes it, and the host header
``sw/sqm_bin_counts.h`` lists it per PRN, so that the host can normalise. Rise
and fall bins 32 to 39 receive about half the updates of bins 24 to 31,
because they need three equal chips after the transition, where bins 24 to
31 need two.

2.6 Histogram accumulation
--------------------------

An update happens only while the accumulate flag ``a`` of the sample is 1
(section 2.7) and a bin was chosen. Its sign is
``data_sign XOR (type == ISO ? c[m] : 0)`` (change C2). The SRAM word address is
``s * 120 + type * 40 + bin``, so words 0 to 479 of each SRAM are used. The I
SRAM adds ``wi`` and the Q SRAM adds ``wq``, negated when the sign is 1.

The data sign is the sign of the channel's last dumped prompt I sum, which is
+1 when that sum is at least 0 and -1 when it is negative. It takes the navigation
data bit off the histogram contributions, so bit changes no longer cancel the
sums. After a data bit change the histogram is accumulated with the wrong
sign for one code period, because the sign comes from the period before. With
20 code periods per data bit, at most one period in twenty subtracts, and the
coherent sum keeps at least 90% of its value. After a reset the data sign is
+1, and a full load takes it from ``CODE_STATE`` bit 30, which the host sets
from its own tracking. The isolated chip's own value is multiplied in as
well, so pulses of both polarities add up. The sample at which a channel
wraps accumulates with the data sign taken at that sample.

Each sum is 32-bit signed and saturates at the limits. A saturating add sets
the channel's sticky flag, which is reported in the header of its next
histogram block and cleared when that block is read.

2.7 Prompt correlators and integration
--------------------------------------

The prompt correlator adds ``wi`` and ``wq`` into the channel's 32-bit sums,
negated when ``c[n] = 1``. The sums wrap. At the chip wrap from 1022 to 0 the
sums before this sample move to the dump registers, the data sign is taken
from the dumped I sum, the pending flag is set, and the sums restart with this
sample. A dump becomes pending, and is sent on the readout bus, only while
``CTRL.DUMP_EN`` is 1, but every dump counts in the channel's sequence number.

Integration follows the states below, which ``STATUS.STATE`` reports.

==========  ========================================================  ========================================
State       Activity                                                  Leaves for
==========  ========================================================  ========================================
CLEAR       zero written to all 512 words of every SRAM (512 cycles)  IDLE
IDLE        NCOs and prompt correlators run, no accumulation          INTEGRATE at a marked sample, RUN = 1
INTEGRATE   samples accumulate (``a = 1``)                            DRAIN after the last counted sample
DRAIN       writes in flight land (16 cycles)                         READOUT
READOUT     frame read and cleared                                    WAIT_EPOCH
WAIT_EPOCH  as IDLE                                                   INTEGRATE at a marked sample if RUN = 1,
                                                                      IDLE in any cycle with RUN = 0
==========  ========================================================  ========================================

An integration starts at the first marked sample issued in IDLE or WAIT_EPOCH
with ``RUN = 1``. That sample counts ``1 + u`` (its mark offset, section 2.1)
and each later sample counts ``1 + tag``, so the count runs from the epoch's
own sample.
The sample at which the count reaches or passes ``INT_LEN`` is the last with
``a = 1`` (``INT_LEN = 0`` acts as 1), also where its tag or offset takes the
count past ``INT_LEN``. ``INT_LEN`` is taken at the first sample
of the integration. NCOs and prompt correlators keep running
throughout, and a marked sample during DRAIN or READOUT still applies armed
loads but starts no integration.

3 Readout
=========

3.1 Bus
-------

The readout transmitter runs on ``clk_rd``, which is ``clk`` divided by two
(60 MHz), and forwards it as ``rd_clk``. ``rd_data``, ``rd_valid`` and
``rd_first`` change on ``clk_rd`` rising edges and are captured by the board on
the next rising edge of ``rd_clk``. Inside a packet, ``rd_valid`` is high for
every word and the words follow back to back. ``rd_first`` marks the header.
Between packets ``rd_valid`` is low for at least one cycle. When idle, all
three are 0.

3.2 Packets
-----------

Every packet starts with the header below.

=======  ========  ========================================================================
Bits     Field     Meaning
=======  ========  ========================================================================
[15:14]  kind      01 prompt dump, 10 histogram block
[13]     flag      in a dump, an earlier dump of this channel was overwritten before it was
                   sent. In a histogram block, a bin of this block saturated.
[12:8]   channel   channel number
[7:0]    sequence  in a dump, the channel's dump count since engine reset, modulo 256, with
                   the first dump 0. In a histogram block, the frame count since engine
                   reset, modulo 256, with the first frame 0.
=======  ========  ========================================================================

The two packet kinds are laid out as follows.

===============  =====  =====================================================================
Packet           Words  Body after the header
===============  =====  =====================================================================
Prompt dump      5      I[31:16], I[15:0], Q[31:16], Q[15:0]
Histogram block  481    I[31:16], I[15:0], Q[31:16], Q[15:0] of each SRAM word from ``s*120``
                        to ``s*120 + 119`` (RISE bins 0 to 39, FALL 0 to 39, ISO 0 to 39)
===============  =====  =====================================================================

A frame is one histogram block per channel, channels 0 to 15 in order. Each
SRAM word is read on port B and zero is written to it on port A one cycle
later, so the frame leaves the memories cleared. An SRAM word gives four bus
words, so the sequencer reads one word every eight ``clk`` cycles. Pending
dumps go out between histogram blocks, lowest channel first, so a dump waits
at most 9.8 us: the rest of the block being sent, the next block where the
dump comes in the last 27 cycles of a block, and the dumps of lower channels
ahead of it. The sequencer writes the next block's header into the packet
buffer as soon as one of its four entries is free and no dump is pending,
while the block's last 12 words are still to be sent, and a dump that
becomes pending after that cycle follows the next block (doc/interface.rst,
section 6). The longest wait is channel 15's when it dumps alone in cycle
``L - 26`` of a block of lane 1 or 3, ``L`` being the ``clk_rd`` edge that
launches the block's last word, so that it becomes pending just after the
next header was written, and the 15 lower channels dump during the next
block: 26 cycles to the block's last word, 4 to the next header, 960 to that
block's last word, 4 to the first dump header and 15 dumps of 12 cycles
ahead of channel 15's, 26 + 4 + 960 + 4 + 180 = 1,174 cycles (9.78 us at
120 MHz). A dump from an idle bus is launched by the
``clk_rd`` rising edge that ends cycle ``M + 8``, or ``M + 9``, where ``M`` is
the channel's S0 cycle with the sample at which it wraps (doc/interface.rst). A new dump of a channel whose previous dump is
still pending overwrites it and sets the flag.

Where the integration's last counted sample is popped from the FIFO in
cycle ``P``, DRAIN lasts the 16 cycles from ``P + 2`` to ``P + 17``, and the
first header of the frame is launched on ``rd_data`` by the ``clk_rd`` rising
edge that ends cycle ``P + 28``, or ``P + 29`` where ``clk_rd`` does not rise
at the end of ``P + 28``. READOUT begins in ``P + 18``, the sequencer writes
the header into the packet buffer in ``P + 19`` and requests the first SRAM
word in ``P + 20``, and that word reaches the buffer in ``P + 27`` through two
request registers, the lane's read of three cycles, the extra register of
lane 0 as a far lane (section 8) and the gather register. The transmitter
starts the packet at the first ``clk_rd`` rising edge after the buffer
pointer has crossed at a falling edge, with the header and the first word in
the buffer.

4 Register ring
===============

4.1 Frame
---------

Each chip contributes one 48-bit shift stage between ``ring_din`` and
``ring_dout``, and all chips of a chain share ``ring_clk`` and ``ring_load``.
While ``ring_load`` is 0, the stage shifts at every ``ring_clk`` rising edge,
most significant bit first, and ``ring_dout`` is its last flip-flop. The 48
flip-flops and ``ring_dout`` are never reset, so a chip held in ``rst_n`` stays
a clean 48-bit delay in the chain.

A command holds the operation in bits [47:44], the word address in [43:32] and
the write data in [31:0]. The response replaces the command in the stage with
a status in [47:44], the echoed address and the read data. Every status has
bit 47 set and no command has, so a chip that did not answer leaves the host's
command in place and is told apart. The codes are listed in
``doc/registers.rst``, section 5.

4.2 Handshake and ring_load time
--------------------------------

On the first ``ring_clk`` edge with ``ring_load = 1`` the stage stops shifting and
toggles a request, holding its 48 bits. In ``clk`` a two-flop synchronizer
takes the request, the register file executes it, holds the response and
toggles an acknowledge. A two-flop synchronizer in ``ring_clk`` takes the
acknowledge, and on the edge at which it is seen, with ``ring_load`` still 1,
the response is loaded into the stage. The stage's holding flag is set by a
frame that raises a request and falls with ``ring_load``, or at the edge at
which the acknowledge is seen and the response loaded. A frame that raises
none, because the previous request is not yet acknowledged, is neither
executed nor answered, also where ``clk`` returns during it. The steps and
their worst-case times are listed below.

==============================================================  ========  =================
Step                                                            Domain    Worst case
==============================================================  ========  =================
request toggled (edge 0)                                        ring_clk  edge 0
request reaches the first synchronizer flip-flop                clk       1 cycle
two-flop synchronizer                                           clk       2 cycles
decode (``STEP_DECODE``)                                        clk       1 cycle
execute (``STEP_EXECUTE``)                                      clk       1 cycle
a read of running state waits for the channel's slot            clk       8 cycles
response held, acknowledge toggled (``STEP_ANSWER``)            clk       1 cycle
clk side in total                                               clk       14 cycles, 117 ns
acknowledge taken by the first synchronizer flip-flop           ring_clk  edge 2
second synchronizer flip-flop                                   ring_clk  edge 3
response loaded                                                 ring_clk  edge 4
==============================================================  ========  =================

The load needs ``ring_load`` high at edges 0 to 4, five ``ring_clk`` cycles. The
minimum ``ring_load`` high time is six ``ring_clk`` cycles (600 ns). The sixth
cycle is a margin of one ``ring_clk`` period, enough for a ``clk`` side of up to
200 ns, which its 14 cycles meet at a ``clk`` of 70 MHz or more. A frame of
a chain of ``N`` chips takes ``48 N`` shift cycles and six load cycles, so the
command rate is ``10,000,000 / (48 N + 6)`` frames per second at 10 MHz, one
command per chip and frame. A response is shifted out
with the next frame.

5 Sizes and rates
=================

5.1 Histogram sums
------------------

A bin word gets at most one update per sample of its channel, and each update
is at most 1536 in magnitude. A bin is 1/16 chip wide and lies at a fixed
offset from its transition (bins 0 to 7 in the half chip before it, 8 to 23 in
the chip after it and 24 to 39 in the chip after that), so each chip of the code passes a given bin word at most
once. A bin word's update rate is therefore at most the chip rate times the
largest number of samples in 1/16 chip. The 32-bit signed sum holds
2^31 - 1 = 2,147,483,647, which is 1,398,101 full-scale updates. The table
below gives the worst-case rates at 30 Msps and the longest full-scale
integration that cannot saturate.

==============================  =============  ===============  ===========  ========================
Case                            Chip rate      Samples per      Updates per  Longest full-scale
                                               1/16 chip        bin and s    integration
==============================  =============  ===============  ===========  ========================
Largest code step (below 2^30)  < 7.5 Mchip/s  at most 1        < 7.5 M      0.186 s (5.59 M samples)
Nominal code rate               1.023 Mchip/s  1.83, at most 2  2.05 M       0.683 s (20.5 M samples)
==============================  =============  ===============  ===========  ========================

A channel whose code stands still (code step 0) puts every sample into one
bin and reaches the limit after 1,398,101 samples, 46.6 ms at 30 Msps. The
default ``INT_LEN`` of 30,000,000 samples (1 s) exceeds both limits. It suits
real signals, which use a small part of the ADC's range, but a strong input
can reach the limit. Sums therefore saturate instead of wrapping, and the
sticky flag in the block header tells the host which blocks reached it.

5.2 Prompt sums
---------------

Prompt sums are 32-bit and wrap. A code period of ``N`` samples adds at most
``1536 N``, so a period cannot wrap while ``N <= 1,398,101``. At 30 Msps that is a
code period of up to 46.6 ms, or a code rate of at least 21,952 chip/s (code
step 3,142,657 or more). The nominal 1 ms period of 30,000 samples uses 1/46 of
the range.

5.3 Readout and sample rates
----------------------------

The figures below follow from the packet formats and the clocks.

====================================  ======================================================  =============
Figure                                Derivation                                              Value
====================================  ======================================================  =============
Histogram frame                       16 blocks of 481 words (7,680 data words and 16         128.5 us
                                      headers) and 16 idle cycles at 60 MHz
Prompt dumps                          16 packets of 5 words and 16 idle cycles per 1 ms       1.6 us per ms
                                      code period at 60 MHz
Samples not accumulated per frame     128.5 us of readout at 30 Msps                          about 3,900
Dropped samples, free-running clocks  ``adc_clk`` 50 ppm fast against ``clk/4`` 50 ppm slow,  about 3,000/s
                                      30 Msps x 100 ppm
Time to fill the FIFO at that rate    8 words / 3,000 per s                                   about 2.7 ms
Phase per dropped sample if untagged  1.023 / 30 chip                                         0.034 chip
====================================  ======================================================  =============

Each dropped sample would leave the channel's code half a bin behind. The tag
makes the next sample advance by the missed steps, so phase stays continuous
and only the sample's contribution is lost.

6 Clocks
========

The clocks below are named as the constraints and the limits name them.
``clk``, ``adc_clk`` and ``ring_clk`` come from pads and are asynchronous to each
other.

============  ======================================  ===================  =============================================
Clock         Source                                  Period               Domain
============  ======================================  ===================  =============================================
``clk``       pad ``clk``                             8.333 ns (func),     lanes, SRAMs, control, register file, readout
                                                      50 ns (shift)        sequencer
``clk_rd``    ``clock_div2`` of ``clk``, then         16.667 ns            readout transmitter and output registers
              ``clock_mux``
``rd_clk``    output pad, from the divider output     16.667 ns            board side of the readout
              ahead of the ``clk_rd`` tree
``adc_clk``   pad ``adc_clk`` through ``clock_mux``   33.333 ns or longer  capture, FIFO write side, epoch synchronizer
``ring_clk``  pad ``ring_clk`` through ``clock_mux``  100 ns               ring shift stage and its handshake side
============  ======================================  ===================  =============================================

The divider is one flip-flop toggling on ``clk`` and is followed by a buffer
on which the generated clock is defined. ``rd_clk`` is taken from the divider
output ahead of the ``clk_rd`` tree, because at 10 pF an output pad falls up to
0.62 ns sooner than it rises. The data registers therefore launch at least
0.7 ns after ``rd_clk`` leaves, which keeps the board's hold.

With ``test_mode`` high, the clock multiplexers give ``clk_rd``, ``adc_clk``
and ``ring_clk`` the ``clk`` input, and ``scan_en`` opens every clock gate, so
every flip-flop shifts on ``clk``.

The FIFO crosses between ``adc_clk`` and ``clk`` with Gray pointers, the drop
count, the epoch mark and its offset travel inside the FIFO word, and the ring command
crosses as a request toggle with held data and an acknowledge toggle.
``clk_rd`` is derived from ``clk`` and needs no synchronizer.

6.1 Clock gates
---------------

Every register bank that keeps its value in most cycles is clocked through a
gate of its own. Every gate is a ``clock_gate``, the kit's latch-based gate
with a test enable, whose enable is a register, or a decode of registers, on
the gate's own clock, and whose test enable is ``scan_en``. A gate passes the
rising edge that ends a cycle exactly when its enable is 1 in that cycle. The
gates of the lanes and the readout transmitter are listed below. ``c`` is a
channel of the lane, 0 to 3, and the lane slot is the slot of the channel in
S0, one cycle behind the engine's slot counter. Every lane gate and its
enable run on ``clk``, the lane's own gate included.

=================================  =====  ====================================  ===================================================
Gate                               Count  Registers                             Enable
=================================  =====  ====================================  ===================================================
lane ``u_cg``                      4      S1 to S4 stages, S1 view, SRAMs,      ``lane_clk_en``
                                          dump flags
``u_readout_tx`` gate              1      readout transmitter                   transmitter enable on ``clk_rd``
``u_state.g_shadow[c]``, one per   80     one shadow field of channel ``c``     a write of that field to channel ``c``
field (``u_cg_carr_step`` to              (30 to 32 flip-flops)                 (``in_sh_we``, ``in_sh_ch``, ``in_sh_sel``)
``u_cg_code_state``)
``u_state.g_entry[c].u_cg_entry``  16     state entry of channel ``c`` (157)    a sample in S0 (``in_valid`` and ``lane_clk_en``)
                                                                                with the lane slot equal to ``c``
``u_prompt.g_sum[c].u_cg_sum``     16     prompt sums of channel ``c`` (64)     ``lane_clk_en`` with the lane slot minus 2 equal to
                                                                                ``c`` (the channel in S2)
``u_prompt.g_held[c].u_cg_held``   16     dump holds of channel ``c`` (64)      ``lane_clk_en`` with a dump of channel ``c`` in S1
``u_hist.u_cg_sum``                4      S4 add result and address (73),       an update in S4, that is ``capture_update``
                                          loaded at the end of S4               (behind the lane gate)
``u_hist.u_cg_gather``             4      gather word (64), loaded from the     a readout read in S4, that is ``capture_ext``
                                          DOUT capture at the end of S4         (behind the lane gate)
lane ``u_gate_wdata``              4      shadow write data of the input        the lane's ``sh_we`` from the register file, so
                                          stage (32), on ``clk``                the data stage loads with ``in_sh_we``
=================================  =====  ====================================  ===================================================

The register file, the engine control and the readout gate every bank of
eight or more flip-flops that keeps its value in most cycles. Each gate is a
``clock_gate`` on ``clk`` with ``scan_en`` as its test enable, and its enable is
a register or a decode of a few registers on ``clk``. The gated flip-flops take
the write data directly and keep their asynchronous resets. The 43 gates below
clock 1,231 flip-flops, and each name is relative to its unit in ``u_core``.

================================  =================  ================================================  ========================================================
Gate                              Unit               Registers (flip-flops)                            Enable, in the cycle before the edge
================================  =================  ================================================  ========================================================
``u_cg_command``                  ``u_reg_file``     ``command`` (48)                                  a new ring request is seen in the idle step
``u_cg_decode``                   ``u_reg_file``     decoded command, ``sh_ch``, ``sh_sel`` (53)       the decode step
``u_cg_response``                 ``u_reg_file``     ``ring_response`` (48)                            the execute step unless a NOW or shadow read goes on to
                                                                                                       wait, the NOW wait in the cycle in which the lane shows
                                                                                                       the channel, or the last shadow wait cycle
``u_cg_shadow_value``             ``u_reg_file``     ``shadow_value`` (32)                             the shadow wait steps
``u_cg_int_len``                  ``u_reg_file``     ``INT_LEN`` (32)                                  the execute step of a write to ``INT_LEN``
``u_cg_scratch``                  ``u_reg_file``     ``SCRATCH`` (32)                                  the execute step of a write to ``SCRATCH``
``u_cg_shadow_data``              ``u_reg_file``     ``sh_wdata`` (32)                                 the execute step of a shadow write
``u_cg_held``                     ``u_reg_file``     held ``LOAD_NOW``, ``LOAD_STEPS`` and             the execute step of a write to one of the three, or the
                                                     ``LOAD_AT_EPOCH`` masks (48)                      slot-2 cycle while a mask is held
``u_cg_load``                     ``u_reg_file``     mask pulses to the lanes (48)                     the slot-2 cycle while a mask is held or written, and
                                                                                                       the cycle after a delivery
``u_cg_sample``                   ``u_engine_ctrl``  ``smp_i``, ``smp_q``, ``smp_tag``, ``smp_mark``,  a sample is popped (slot 3 with the FIFO not empty)
                                                     ``smp_offset`` (21)
``u_cg_count_low``                ``u_engine_ctrl``  low steps of ``SAMPLE_COUNT`` and ``DROP_COUNT``  the cycle after a pop
                                                     (34)
``u_cg_count``                    ``u_engine_ctrl``  ``SAMPLE_COUNT`` and ``DROP_COUNT`` (64)          the second cycle after a pop
``u_cg_length_low``               ``u_engine_ctrl``  low step and high half of the remaining length    the cycle after a pop
                                                     (33)
``u_cg_length``                   ``u_engine_ctrl``  remaining length (32)                             the second cycle after a pop whose sample starts or
                                                                                                       continues an integration
``u_cg_frame_low``                ``u_engine_ctrl``  low step of ``FRAME_COUNT`` (17)                  ``frame_done`` in state READOUT
``u_cg_frame_count``              ``u_engine_ctrl``  ``FRAME_COUNT`` (32)                              the cycle after that
``u_cg_clear``                    ``u_engine_ctrl``  clear address (9)                                 state CLEAR
``u_cg_ext_addr``                 ``u_engine_ctrl``  SRAM read and write addresses to the lanes (18)   state CLEAR or READOUT, or ``ext_en`` set
``g_entry[k].u_cg_entry``         ``u_readout``      bits 64 to 16 of packet buffer entry k (4 x 49)   a gathered word is written to entry k
``u_cg_entry_low``                ``u_readout``      bits 15 to 0 of the four entries (64)             a gathered word or a dump header is written, or a frame
                                                                                                       is in the IDLE step with nothing in flight
``g_dump_seq[c].u_cg_dump_seq``   ``u_readout``      dump sequence number of channel c (16 x 8)        the channel's dump pulse
``g_gather[k].g_far.u_cg_hold``   ``u_readout``      gather word of far lane k, 0 and 2 (2 x 64)       the lane's ``gather_valid``
``u_cg_gather``                   ``u_readout``      gather word (64)                                  a lane word arrives or a dump is captured
``u_cg_ext_addr``                 ``u_readout``      SRAM read and write addresses (18)                the steps BLOCK_READ and BLOCK_END
================================  =================  ================================================  ========================================================

A frame header waits for space in the packet buffer, which is measured against
the transmitter's read pointer on ``clk_rd``. That test cannot drive a gate, so
the low halves of the entries open in every IDLE cycle of a frame with nothing
in flight and keep their hold path in those cycles. The high halves are written
by gathered words only. A header entry therefore keeps the high bits of an
earlier word, which the transmitter never reads, because it takes only bits 15
to 0 of a header, and reads bit 64, the last-word flag, only of gathered
words.

The held load masks keep their own logic behind their gate. A slot-2 cycle
clears them, also when a mask write executes in it, and that write then goes
to the pulses only, so each write is delivered once. The counters of the
engine control keep the two steps that they had without gates, so a count
takes a pop in the same cycle as before.

A lane's own gate clocks the stages S1 to S4, the S1 view, the dump and
restart flags of the prompt correlators and the two SRAMs, and the gates of
the S4 write word and the gather word stand behind it. The input stage, the
load request and armed flags, the S0 operand registers and the falling-edge
SRAM input registers run on ``clk``, and the shadows open on ``clk`` for
their writes, so a shadow write, a load request or a cancel is never lost to
a closed gate. The four lanes share one enable, ``lane_clk_en``, a register
in ``engine_ctrl``. It is 1 after ``rst_n`` and after every engine reset, and
it changes only at the edge that ends a slot-3 cycle, so a lane gets or misses
the four edges of a whole slot period. At that edge the enable becomes 1 if
any of the conditions below holds in the slot-3 cycle, and 0 otherwise.

===============================================  ===============================================================
Condition in the slot-3 cycle                    Meaning
===============================================  ===============================================================
FIFO not empty                                   a sample is popped in this cycle
a sample popped in one of the two previous       a tail of two slot periods after the last sample
slot-3 cycles
a lane busy in the previous cycle                the registered OR of the four lanes' ``busy`` outputs
a NOW read waiting                               from the cycle after the read executes to the cycle in which
                                                 the lane shows the channel
engine state CLEAR, DRAIN or READOUT             the clear pass and the readout own the SRAM ports
===============================================  ===============================================================

A lane is busy while a ``LOAD_NOW`` or ``LOAD_STEPS`` request is in its input
stage or pending for one of its channels, while a sample with ``a = 1`` is in
its input stage or in S1, and while a histogram update is in S2 to S4 and
not yet written. Armed epoch loads and cancels do not make a lane busy,
because the armed flags run on ``clk``.

The state entries and the prompt sums are chosen by the slot, not by a
position in a rotation, so a closed lane gate moves nothing out of step.
NOW reads take the entry of the engine's slot, which is the channel that S0
takes next, through the lane's own copy of the slot counter. A prompt sum
opens in every S2 cycle of its channel while the lane runs, and adds a
contribution of zero when S2 holds no sample, as the rotation of release 1.2
did. An
entry opens only for a sample, and a sample needs ``lane_clk_en``. The prompt
sums and dump holds take ``lane_clk_en`` into their enables, so they stand
still exactly when the lane's own registers do. The S0 operand registers take
the next channel's entry in every cycle, so the first S0 with a sample after
the gate opens finds its operands ready.

The transmitter's enable is a register on ``clk_rd``, which is 1 after
``rst_n``. At every ``clk_rd`` edge it becomes 1 if, before the edge, the
packet buffer holds an entry that the transmitter has not released, a packet
is being sent or ``rd_valid`` is 1, and 0 otherwise. The engine reset does not
reset the enable, so a packet that the reset cuts still gets the edge at
which ``rd_valid`` returns to 0.

Each gate held shut makes a run of the testbench fail (``make gate-shut``).
Most gated banks take their data with no hold path, so a gate held open
there lets the bank take data in cycles where it must hold, which is a
functional fault. A gate held open is a power-only change where every
flip-flop of its bank still takes its own value in every cycle in which the
enable is 0, or where the extra values it takes are never read: the readers
of such a bank use it only in the cycle after a wanted load, or only
together with a valid flag that is 0 in the extra cycles. ``make gate-open``
reads the two tables below and holds each gate open in turn. A gate in the
power-only table must pass every testbench run, and every other gate must
make a run fail. ``u_lane*`` stands for the four lanes.

================================  ==================  ============================================================
Power-only gate                   Unit                Bank while the enable is 0
================================  ==================  ============================================================
``u_cg_held``                     ``u_reg_file``      kept by the OR with the written masks, which are 0 without a
                                                      mask write. The slot-2 clear finds the masks already 0.
``u_cg_load``                     ``u_reg_file``      0 in every cycle but the one after a delivery, which the
                                                      enable passes. With the enable at 0 the bank loads 0, also
                                                      in a slot-2 cycle with no mask held.
``u_cg_entry_low``                ``u_readout``       kept, because every buffer write, header or gathered word,
                                                      comes with the enable at 1
``u_cg``                          ``u_lane*``         loads the valid flags of S1 to S4, the dump and restart flags
                                                      as 0, since the enable is 0 only with no sample in S0 to S4
                                                      and no SRAM access in flight. The SRAMs see their enables
                                                      at 0.
``u_hist.u_cg_sum``               ``u_lane*``         read by the falling-edge write registers only half a cycle
                                                      after an update's load
``u_hist.u_cg_gather``            ``u_lane*``         read only in the cycle after a readout read's load, with
                                                      its valid flag
``u_gate_wdata``                  ``u_lane*``         read only with the write pulse, from a source held from the
                                                      write until then
``g_gather[0].g_far.u_cg_hold``   ``u_readout``       read only with the far lane's valid flag
``g_gather[2].g_far.u_cg_hold``   ``u_readout``       read only with the far lane's valid flag
``u_cg_gather``                   ``u_readout``       read only in the cycle after its load
``u_cg_ext_addr``                 ``u_readout``       used by the lanes only while ``ext_en`` is set
``u_cg_ext_addr``                 ``u_engine_ctrl``   used by the lanes only while ``ext_en`` is set
``u_cg_count_low``                ``u_engine_ctrl``   takes again the value of its unchanged inputs before it is
                                                      read
``u_cg_frame_low``                ``u_engine_ctrl``   takes again the value of its unchanged inputs before it is
                                                      read
``u_cg_length_low``               ``u_engine_ctrl``   takes again the value of its unchanged inputs before it is
                                                      read
``u_cg_length``                   ``u_engine_ctrl``   takes again the value of the low step and high half, which
                                                      change only at a pop
``u_cg_clear``                    ``u_engine_ctrl``   read only in CLEAR, and set to 0 by every reset before it
``u_cg_shadow_data``              ``u_reg_file``      read only with the write pulse, from a command held until then
``u_cg_decode``                   ``u_reg_file``      takes again the decode of the command, which is held
``u_cg_shadow_value``             ``u_reg_file``      read at the same edge as with the gate, from a held source
``u_cg_command``                  ``u_reg_file``      follows the ring stage, which holds the command until the
                                                      response is loaded or ``ring_load`` falls, both after the
                                                      command's last read at the specified clock ratio
================================  ==================  ============================================================

Every gate of this table but ``u_cg_command`` is proved power-only at its
unit, from reset and without a bound (``make gate-proofs``). The proof of
the lane gate ``u_cg`` rests on a second proof, that ``lane_clk_en`` stays
1 for the three cycles after a readout read reaches a lane. The proof of
``u_cg_command`` needs the ring stage and the ``ring_load`` time of section
4.2 and has not converged, so that gate is judged by the bench runs alone.

Two counters split into a low and a high step show a gate held open only
after a count past 65,536, when the high step takes a carry more than once.
The bench's runs are far shorter, so these gates are judged by the
saturation run (``make saturation``, 1,400,000 samples of one integration),
or not at all where no run reaches the count.

=====================  ==================  ================  ===============================================
Long-count gate        Unit                Run               Reason
=====================  ==================  ================  ===============================================
``u_cg_count``         ``u_engine_ctrl``   ``saturation``    ``SAMPLE_COUNT`` passes 65,536
``u_cg_frame_count``   ``u_engine_ctrl``   none              ``FRAME_COUNT`` passes 65,536 only after 65,536
                                                             frames, about 8.4 s of simulated time
=====================  ==================  ================  ===============================================

Hold between gated and ungated branches of ``clk`` is met at the fast corner
in both modes.

7 Resets
========

7.1 Reset sources
-----------------

There are three resets. Each one asserts asynchronously and is released by a
``reset_sync`` (two flip-flops) in each domain it reaches. The table below
lists what each reset does on its own.

=================  =============================  ==============================================  =========================================
Reset              Started by                     Clears                                          Keeps
=================  =============================  ==============================================  =========================================
``rst_n``          pad, low                       every flip-flop in every domain, including the  the 48 ring shift flip-flops and
                                                  register file, shadows and soft-reset timers    ``ring_dout``
Engine reset       write of 1 to                  all ``clk`` and ``clk_rd`` logic outside the    register file (shadows, ``CTRL``,
                   ``SOFT_RESET.ENGINE``          register file, except the ``clk_rd`` divider    ``INT_LEN``, ``SCRATCH``, timers) and the
                                                  with the readout's copy of its phase and the    ring handshake
                                                  readout transmitter's enable and output
                                                  registers, which ``rst_n`` alone resets; and
                                                  the sample port (it applies the sample-port
                                                  reset)
Sample-port reset  write of 1 to                  the FIFO's write side and read pointer, the     everything else
                   ``SOFT_RESET.SAMPLE``, or the  ``adc_clk`` logic (capture, tag, pending mark,
                   engine reset                   epoch synchronizer) and the ``clk``-side FIFO
                                                  read logic. The write-pointer synchronizer
                                                  settles to 0 within two ``clk`` cycles while
                                                  the read side reads empty
=================  =============================  ==============================================  =========================================

The soft-reset bits and their timers live in the register file, which only
``rst_n`` resets. A write of 1 starts a soft reset, the timer holds it for its
minimum length, and it then ends by itself, so the reset needs no second
write that it would itself refuse. The engine reset reaches the ``clk`` and
``clk_rd`` domains through ``reset_sync`` cells whose input is low while either
``rst_n`` or the engine reset is asserted, so it asserts at once and is
released on each domain's own edges. The sample-port reset reaches
``adc_clk`` through its own ``reset_sync``, so it also works with ``adc_clk``
stopped. The write side leaves reset two
``adc_clk`` edges after the timer ends.

An engine reset clears the running state of every channel, the prompt sums,
dump registers, pending flags, armed epoch loads, counters and sequence
numbers, and the FIFO, whose samples are lost and not counted as drops. The
shadows keep their values, but the channels stand still with zero steps until
the host loads them again. After ``rst_n`` and after an engine reset, the clear
pass writes zero to every SRAM word (512 cycles, 4.3 us) before an integration
can start. A sample-port reset alone leaves the engine running. The samples
that it loses are not issued, so every channel's NCOs fall behind by that
number of samples, and the host reloads the channels at an epoch.

7.2 No transfer into reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. During the
sample-port reset, which every engine reset and ``rst_n`` include, no sample
is written into the FIFO and ``epoch`` is ignored. During ``rst_n`` the ring
stage keeps shifting, but no command is executed and no response is loaded,
and the first command after ``rst_n`` is answered "not executed" (0x9) without
effect. During an engine reset, commands to engine addresses are answered
0x9, and commands to the register file are executed. The readout sends nothing
during an engine reset or ``rst_n``. A packet that a reset cuts is left short,
and ``rd_valid`` falls on a ``clk_rd`` edge.

7.3 Minimum lengths
-------------------

Since every reset asserts asynchronously, the clear itself needs only the
reset tree's delay. The minimum length is set by the rule that a reset holds
through at least two rising edges of the slowest clock that it clears, and
lasts longer than every pipeline and handshake it must flush. Each domain's
reset synchronizer then holds the asserted value on its own edges, and no
transfer started before the reset completes after it. The needs of each reset
are listed below. The specified length is the largest need or more.

=================  ===================================================  =============================
Reset              Clock, pipeline or handshake to clear                Need
=================  ===================================================  =============================
``rst_n``          ``clk``, two edges                                   16.7 ns
``rst_n``          ``clk_rd``, whose divider is held in reset           cleared at once
``rst_n``          ``adc_clk`` at 30 MHz, two edges                     66.7 ns
``rst_n``          ``ring_clk``, two edges                              200 ns
``rst_n``          ring request and acknowledge, FIFO pointers          cleared on both sides at once
Engine reset       ``clk``, two edges                                   2 ``clk`` cycles
Engine reset       ``clk_rd``, two edges                                4 ``clk`` cycles
Engine reset       lane pipeline, S0 to the SRAM write at S5            6 ``clk`` cycles
Engine reset       ``adc_clk`` at 30 MHz, two edges (sample port)       8 ``clk`` cycles
Sample-port reset  ``adc_clk`` at 30 MHz, two edges                     8 ``clk`` cycles
Sample-port reset  FIFO pointer synchronizers, two flip-flops each way  write side and read pointer
                                                                        cleared; the write-pointer
                                                                        synchronizer settles to 0
                                                                        within two ``clk`` cycles
                                                                        while the read side reads
                                                                        empty
=================  ===================================================  =============================

The specified lengths cover the largest need of each reset, as the next table
shows.

=================  ============  =========================  ==========
Reset              Largest need  Minimum length             Margin
=================  ============  =========================  ==========
``rst_n``          200 ns        200 ns                     none
Engine reset       8 cycles      32 ``clk`` cycles, 267 ns  four times
Sample-port reset  8 cycles      32 ``clk`` cycles, 267 ns  four times
=================  ============  =========================  ==========

``rst_n`` must therefore last at least 200 ns, two ``ring_clk`` periods. The
timers hold each soft reset for exactly 32 ``clk`` cycles. They keep the
two-edge rule for an ``adc_clk`` down to 7.5 MHz and still clear a slower or
stopped ``adc_clk`` domain, because the assertion is asynchronous.

8 Floorplan
===========

8.1 Die and pads
----------------

The die is about 2.5 mm square. Its height is set by the east side's 25 pads
of 80 um and two corner cells of 180 um, 2.36 mm, plus the seal ring, and its
width follows the core. The 65 pads are placed by side as listed below. Inputs
use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

=====  ==============================================================  ==============================  =====
Side   Signal pads                                                     Supply pads                     Total
=====  ==============================================================  ==============================  =====
West   ``adc_clk``, ``adc_i[7:0]``, ``adc_q[7:0]`` (17)                2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS  22
East   ``rd_clk``, ``rd_valid``, ``rd_first``, ``rd_data[15:0]`` (19)  1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS  25
South  ``clk``, ``rst_n``, ``epoch``, ``ring_clk``, ``ring_din``,      1 VDD, 2 VSS, 1 IOVDD, 1 IOVSS  14
       ``ring_dout``, ``ring_load``, ``test_mode``, ``scan_en`` (9)
North  none                                                            2 VDD, 2 VSS                    4
=====  ==============================================================  ==============================  =====

The east side carries two I/O supply pairs for its 19 outputs into 10 pF, and
the north side carries core supplies only.

8.2 Core area
-------------

The core is an L. Its north-east corner, one sixth of the core rectangle,
holds no cells and no routing, and is kept for the on-die ADC of the next
revision so that pinout and board carry over. The core size follows from the
utilization rule, 52% of the area that SRAMs, halos and the notch leave free.
The derivation for four lanes is given below. Halos are counted at their full
area, 30 um on every side of each macro. Where a macro is flush with the core
edge the real halo is smaller, so the figure is an upper bound.

==================  =========  ========================================================
Figure              Value      Derivation
==================  =========  ========================================================
SRAM area           1.205 mm2  8 x 685.49 x 219.77 um
Halos               0.463 mm2  8 x (745.49 x 279.77 - 685.49 x 219.77) um2
Standard-cell area  0.70 mm2   6,000 scan flip-flops at 63.5 um2 (0.381 mm2), 24,000
                               other cells at about 10 um2 (0.24 mm2), plus clock tree,
                               hold and repair buffers
Free area           1.35 mm2   0.70 / 0.52
Core rectangle      3.63 mm2   (1.205 + 0.463 + 1.35) x 6/5, drawn as 1.95 x 1.86 mm
Notch               0.60 mm2   one sixth of the rectangle, drawn as 0.79 x 0.765 mm
L-shaped core       3.02 mm2   rectangle less notch
Utilization         51.7%      0.70 / (3.627 - 0.604 - 1.205 - 0.463)
==================  =========  ========================================================

The 2.5 mm die leaves about 0.1 mm east and west and 0.14 mm north and south
between the pads' inner edge and the core, less the seal ring, for the core
power ring.

8.3 Outline at RTL freeze
-------------------------

The plan's figures above rest on an estimate of 6,000 flip-flops. The RTL
at freeze has 11,566 flip-flops, because every channel keeps 157 running
bits, 157 shadow bits and 128 prompt and dump bits, and the lane pipelines
add about 1,900. The outline was therefore drawn again from the synthesized
and placed area, as the table below derives. Halos are counted as drawn,
smaller where a macro is flush with the core edge.

======================  ===============  ===================================================
Figure                  Value            Derivation
======================  ===============  ===================================================
Cell area, placed       1.095 mm2        scan flops, clock gates, placement buffers (R03)
Free area at 52%        2.105 mm2        1.095 / 0.52
Free area drawn         2.089 mm2        rectangle less notch, SRAMs and halos
SRAM area               1.205 mm2        8 x 685.49 x 219.77 um
Halos                   0.350 mm2        30 um, less where flush with the core edge
Core rectangle          4.372 mm2        2.346 x 1.860 mm
Notch                   0.727 mm2        0.953 x 0.764 mm, 16.6% of the rectangle
Utilization, placed     52.4%            1.095 / 2.089
Die                     3.10 x 2.70 mm   core plus 50 um core ring channel, 180 um pads and
                                         140 um for bond pads and seal ring on every side
======================  ===============  ===================================================

The core height stays 1.86 mm, set by the three tiles of the west column,
and the width grows to 2.346 mm. The die is therefore 3.10 x 2.70 mm in
place of the plan's 2.5 mm.

8.4 Outline of release 1.3
--------------------------

The clock gates of release 1.3 remove most hold multiplexers, so the cell
area falls, while the gated clock trees and the hold buffers between gated
branches add more after placement than before. The floorplan therefore
sizes the free area for 1.09 times the synthesized cell area at 52%, which
leaves the routed logic under the ceiling of 55%. The table below gives
the outline of the release run.

======================  ===============  ===================================================
Figure                  Value            Derivation
======================  ===============  ===================================================
Cell area, synthesized  0.983 mm2        scan flops counted at their scan size
Free area at 52%        2.060 mm2        0.983 x 1.09 / 0.52
Free area drawn         2.043 mm2        rectangle less notch, SRAMs and halos
Core rectangle          4.317 mm2        2.321 x 1.860 mm
Notch                   0.718 mm2        0.941 x 0.764 mm, 16.6% of the rectangle
Utilization, placed     50.9%            1.040 mm2 placed / 2.043
Utilization, routed     54.2%            1.108 mm2 of logic cells / 2.043
Die                     3.07 x 2.70 mm   8,289,000 um2
======================  ===============  ===================================================

8.5 Placement of the units
--------------------------

Each lane has a tile of two SRAMs that face each other across a datapath band.
The lower macro is mirrored so that its pins point up, and the upper one keeps
its pins down. The band, about 60 um between the halos, holds the DOUT capture
flip-flops under the data pins, the two 32-bit adders, the falling-edge input
registers and room for hold buffers. A tile is 745 um wide (685.49 + 2 x 30)
and 620 um tall (2 x 219.77 + 60 + 4 x 30). Three tiles fill the core height of
1.86 mm. The regions are listed below in core coordinates, origin at the
south-west corner.

============  ==============  ==============  ==============================================
Region        x (um)          y (um)          Contents
============  ==============  ==============  ==============================================
Lane 0 tile   0 to 745        0 to 620        SRAMs and band of lane 0
Lane 1 tile   0 to 745        620 to 1,240    SRAMs and band of lane 1
Lane 2 tile   0 to 745        1,240 to 1,860  SRAMs and band of lane 2
Lane 3 tile   1,205 to 1,950  0 to 620        SRAMs and band of lane 3, flush east and south
South gap     745 to 1,205    0 to 620        channel logic of lanes 0 and 3, control and
                                              register file near the south pads
Inner column  745 to 1,160    620 to 1,860    channel logic of lanes 1 and 2, sample FIFO
Readout       1,160 to 1,950  620 to 1,095    readout beside the east pads
Notch         1,160 to 1,950  1,095 to 1,860  empty of cells and routing
============  ==============  ==============  ==============================================

The 460 um gap between the tiles of lanes 0 and 3 takes both lanes' channel
state, wipe-off, binning and prompt correlators where the ends of their bands
meet. The sample pads feed the FIFO through the channel between the tiles of
lanes 0 and 1, which is kept for wires. Each lane registers its 64-bit gather
word at the end of its band, and the two farthest lanes (0 and 2) get one
more pipeline register on the way to the readout. Soft placement blockages in
the channels between macros keep their mouths routable.

Signal routing uses Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so
wires cross them only on Metal5. TopMetal1 and TopMetal2 carry the power grid
alone.

9 Power
=======

The core ring and mesh are on TopMetal1 and TopMetal2 and are fed from the
twelve core supply pads (six VDD, six VSS) on all four sides. Metal5 straps
cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and
the standard-cell rows use Metal1 rails with Metal4 and Metal5 straps.
Parallel TopMetal2 lines wider than 5 um keep 5 um apart where they run side
by side for more than 50 um, rings and straps included.

The static drop may be at most 2% on VDD and on VSS at 1.25 times the power of
the peak workload, which is all 16 channels accumulating at 30 Msps while
prompt dumps stream out. Drop scales with current, so the limit at the
workload's own power is 2% / 1.25 = 1.6%, or 19.2 mV at 1.2 V. The design is
one flat level, so this level takes the whole limit. The targets for decap and
spare cells are listed below.

===========  =================================================  ================================================
Item         Target                                             Size at 1.13 mm2 of routed cells (release 1.3)
===========  =================================================  ================================================
Decap        at least 4% of standard-cell area, in every        at least 0.045 mm2
             region of logic, placed before detailed routing
Spare cells  groups of flip-flops, gates and buffers with tied  about 0.023 mm2 in 72 groups, one dropped
             inputs, about 2% of cell area, one group within    wherever a flip-flop lies more than 180 um from
             200 um of every flip-flop                          every group so far, then moved up to 15 um
                                                                towards the flip-flops it covers
===========  =================================================  ================================================

The sizes follow the routed cell area of release 1.3, 1.13 mm2 with the
clock trees, repair and hold buffers, about 1.09 times the synthesized
area. A spare group holds two scan flip-flops, two each of nand2, nor2 and
a21oi, one each of inv, mux2 and xor2, and a buf_4 and a buf_8 (about
320 um2). The second a21oi lets a change that needs one such gate for each
of the 16 channels, as change C6 did, use eight groups instead of sixteen,
so that most groups stay unused near every flip-flop.

At the workload, release 1.3 takes at most 51.2 mW, 30% below release 1.2's
73.2 mW, by the clock gates of section 6.1. The pads driving the readout bus
into 10 pF take about 12.2 mW of it, which no change of the core can lower.

10 Test
=======

Every flip-flop is a scan flip-flop in one of eight chains whose lengths
differ by at most 10%. Release 1.3 has 11,652 scan flip-flops besides the
spare flip-flops, so a chain holds 1,456 to 1,458, and one load takes
72.9 us at the 20 MHz shift clock. The flow stitches each chain link within
one clock branch where it can, and the clock gates are open in shift mode
through ``scan_en``. Chains are stitched by
location after a first global placement, and no chain ends on a synchronizer's
first stage. Under ``test_mode``, ``adc_i[7:0]`` are scan inputs 0 to 7 and
``rd_data[7:0]`` are scan outputs 0 to 7 through the ``test_mux`` cells. The
reset synchronizers pass ``rst_n`` straight through, and every domain runs on
``clk``.

The falling-edge registers at the SRAM inputs stand ahead of all rising-edge
flip-flops in their chains. A falling-edge flip-flop placed after a rising-edge
one would take that flip-flop's new value half a cycle later, so a bit would
move two places in one shift cycle. In front, every flip-flop keeps its own
shift position.

11 Design notes
===============

The lesser points of the design review are answered as follows.

- The ring command rate falls with the chain length, and section 4.2 gives it
  as ``10,000,000 / (48 N + 6)`` frames per second.
- Rise and fall bins 32 to 39 get about half the updates of bins 24 to 31,
  because they need three equal chips after the transition, where bins 24 to
  31 need two. The reference model and ``sw/sqm_bin_counts.h`` give the exact
  counts.
- The east side needs more I/O supply than the north, so two I/O supply pairs
  are on the east and the north carries core supplies only.
- Five east signal pads (``rd_data[11]`` to ``rd_data[15]``) face the notch,
  and their wires run outside the core between its edge and the pads.
- A 32-bit bin sum can reach its limit at full scale well within a default
  integration, so sums saturate with a sticky flag and section 5.1 gives the
  longest safe integration.
- An engine reset in mid-packet leaves the packet short with ``rd_valid``
  falling on a ``clk_rd`` edge, and the host discards a packet shorter than its
  kind's length.
- Channel state is never loaded piecemeal while the NCOs run, because shadows
  and a load at the channel's next sample copy it at once.
- A chip whose ``clk`` is stopped returns the host's own command, which the
  response status field tells apart from an answer.
- The SRAM read-to-capture margin at the slow corner is about 0.8 ns
  (8.333 - 6.65 - 0.33 for 5% OCV - 0.25 uncertainty - 0.30 setup), and the DOUT
  wire crosses the pin-side halo, so the capture flip-flops stand as close to
  the pins as pin access allows.
