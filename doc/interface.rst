.. ---------------------------------------------------------------------------
.. interface.rst : ports and registers of sqm_chip
.. ---------------------------------------------------------------------------

==================
sqm_chip interface
==================

1 Ports
=======

sqm_chip has 45 signal pads and 20 supply pads. The signal ports are listed
below with their pad side, the clock that times them and their timing budget.
Budgets are given at the pads. The pad placement is given in the
specification, section 8.1.

=================  ===  =====  ============  ====================================================================
Port               Dir  Side   Clock         Timing
=================  ===  =====  ============  ====================================================================
``clk``            in   south  own           120 MHz (8.333 ns) or slower, or stopped, in func; 20 MHz (50 ns)
                                             in shift. Rules in ``clk`` cycles hold at any rate. The sample rate
                                             must stay at or below ``clk/4`` for no drop, and ``ring_load`` must
                                             outlast the ``clk`` side of specification section 4.2
``rst_n``          in   south  asynchronous  low for at least 200 ns, synchronized on entry
``epoch``          in   south  asynchronous  high and low for at least two ``adc_clk`` periods each, synchronized
                                             into ``adc_clk``
``ring_clk``       in   south  own           10 MHz (100 ns)
``ring_din``       in   south  ``ring_clk``  changes at most 50 ns after a rising edge, captured at the next one
``ring_load``      in   south  ``ring_clk``  changes at most 50 ns after a rising edge, captured at the next one
``ring_dout``      out  south  ``ring_clk``  valid 50 ns before the next rising edge
``test_mode``      in   south  static        0 in func, 1 in shift
``scan_en``        in   south  ``clk``       0 in func. In shift, 20 ns input budget
``adc_clk``        in   west   own           30 MHz (33.333 ns) or slower
``adc_i[7:0]``     in   west   ``adc_clk``   valid at most 14 ns after a rising edge until the next rising edge.
                                             Scan inputs 0 to 7 in shift (20 ns input budget on ``clk``)
``adc_q[7:0]``     in   west   ``adc_clk``   valid at most 14 ns after a rising edge until the next rising edge
``rd_clk``         out  east   own           60 MHz (16.667 ns), forwarded ``clk_rd``
``rd_valid``       out  east   ``rd_clk``    output delay 7.5 ns into 10 pF, so it changes 0 to 9.17 ns after
                                             ``rd_clk`` rises at the pins
``rd_first``       out  east   ``rd_clk``    as ``rd_valid``
``rd_data[15:0]``  out  east   ``rd_clk``    as ``rd_valid``. Bits 7 to 0 are scan outputs 0 to 7 in shift (20 ns
                                             output budget on ``clk``)
=================  ===  =====  ============  ====================================================================

The modes are ``func`` (``test_mode = 0``, ``scan_en = 0``) and ``shift``
(``test_mode = 1``, ``scan_en = 1``). I and Q are two's complement. The rest of
this document covers ``func``.

2 Sample port
=============

A sample is captured at every rising edge of ``adc_clk``. There is no valid
pin. The engine issues at most one sample every four ``clk`` cycles, so the
sample rate must not exceed ``clk/4`` (30 Msps at 120 MHz) for every sample to
be processed. Above that rate the FIFO fills, and each sample that finds it
full is dropped. The drop is counted in ``DROP_COUNT`` when the next stored
sample is issued, and that sample advances every NCO by the missed steps, so
phases stay continuous. Up to three drops in a row are counted and bridged.

The first sample captured after ``epoch`` rises, as seen through its
synchronizer in ``adc_clk``, is the marked sample. If it is dropped, the mark
moves to the next stored sample with its offset ``u``, the number of samples
from the epoch's own sample to that one (up to 3), so that loads and
integrations at the mark still refer to the epoch's own sample. ``SAMPLE_COUNT`` counts the
issued samples, so with ``DROP_COUNT`` it accounts for every captured sample
except those lost in a sample-port reset.

3 Readout bus
=============

The readout bus carries prompt dumps and histogram blocks as packets of 16-bit
words. The header and body formats and the frame order are given in the
specification, section 3.2. The rules that the board sees are these:

- Words change on the ``clk_rd`` rising edge and are captured on the next
  rising edge of ``rd_clk``.
- ``rd_first`` is high with the header word only, and ``rd_valid`` is high
  with every word of a packet.
- A packet's words follow on consecutive cycles without gaps, and ``rd_valid``
  is low for at least one cycle between packets.
- A prompt dump is 5 words and a histogram block is 481 words. A packet that
  is shorter than its kind's length was cut by a reset and must be discarded.
- When idle, ``rd_valid``, ``rd_first`` and ``rd_data`` are 0.
- A frame is 16 blocks, channels 0 to 15 in order. Dumps go out between
  blocks, lowest channel first, and never inside a block.
- A dump that finds the bus idle is launched by the ``clk_rd`` rising edge
  that ends cycle ``M + 8``, or ``M + 9`` where ``clk_rd`` does not rise at
  the end of ``M + 8``: it is pending from ``M + 3``, and its header and
  word enter the packet buffer at the ends of ``M + 5`` and ``M + 6``. The
  transmitter's clock gate, shut while the bus is idle, passes rising edges
  from one ``clk_rd`` period after the first rising edge at which the buffer
  holds an entry, and the packet starts at the first edge that it passes.
  ``M`` is the channel's S0 cycle with the sample at
  which its prompt chip wraps (specification section 2.4), which is the
  cycle in which that sample is popped from the FIFO, plus 2, plus the
  channel's slot. The time since the last packet does not change it.

4 Register ring
===============

The host reaches the registers through a chain of 48-bit shift stages, one
per chip. A transaction with a chain of ``N`` chips goes as follows:

1. With ``ring_load`` low, the host shifts ``48 N`` bits into ``ring_din``, most
   significant bit first. The command for the chip whose ``ring_dout`` returns
   to the host goes first. The bits shifted out meanwhile are the previous
   frame's responses, that chip's response first.
2. The host holds ``ring_load`` high for at least six ``ring_clk`` cycles. The
   first rising edge that captures it high stops the stage and passes the
   command to the chip. The response replaces the command by the last of the
   six edges.
3. The host lowers ``ring_load`` and the next frame begins.

A command holds the operation, the address and the write data, and a
response holds a status, the echoed address and the read data. The bit
fields and codes are listed in ``doc/registers.rst``, section 5. The host sends
commands with bit 47 clear. Every operation other than read (0x1) and write
(0x2) is a no-op, and so is a command with bit 47 set.
A stage whose command comes back unchanged did not answer (its ``clk`` is
stopped or it is in ``rst_n``).

The status of a response follows the first rule below that matches.

=====================================  ======  ======================================
Case                                   Status  Read data
=====================================  ======  ======================================
first command after ``rst_n``          0x9     0, nothing executed
no-op (any operation but 0x1 and 0x2)  0xC     0, with address 0
engine address during an engine reset  0x9     0, nothing executed
address not mapped                     0xA     0, nothing written
write to a read-only register          0x8     0, no effect
read of a write-only register          0x8     0
read or write of a mapped register     0x8     the register for a read, 0 for a write
=====================================  ======  ======================================

5 Registers
===========

The register map, with addresses, fields, access types and reset values, is
generated into ``doc/registers.rst``. Bits outside the listed fields read as 0
and are ignored on write. The engine addresses are ``DROP_COUNT``,
``SAMPLE_COUNT``, ``FRAME_COUNT``, ``LOAD_NOW``, ``LOAD_AT_EPOCH``, ``LOAD_STEPS``,
``DUMP_PENDING``, ``LOAD_CANCEL`` and the three running-state registers of
every channel. Every other mapped register belongs to the register file,
which only ``rst_n`` resets. The behaviour of each register, as seen over the
ring, is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Behaviour
   * - ``ID``
     - constant 0x534D0210 (device 0x534D, version 2, 16 channels)
   * - ``CTRL``
     - ``RUN`` allows integrations to start. It is sampled at each marked
       sample in IDLE and WAIT_EPOCH, and clearing it never stops a running
       integration. ``DUMP_EN`` makes each dump pending, so that it is sent.
       A dump that occurs while it is 0 is not sent but still counts in the
       channel's sequence number. Dumps already pending when it is cleared
       are still sent.
   * - ``SOFT_RESET``
     - a 1 written to ``ENGINE`` or ``SAMPLE`` starts that reset for 32 ``clk``
       cycles, counted from the write. A 1 written while it lasts restarts the
       count. The bit reads 1 while the reset lasts. ``SAMPLE`` also reads 1
       during an engine reset.
   * - ``STATUS``
     - live state of the clear pass, integration, readout, each reset and
       dropped samples, and the engine state. During an engine reset
       ``STATE`` reads CLEAR and ``CLEAR_DONE`` 0. The clear pass takes the
       512 cycles after the engine leaves reset (``rst_n`` or an engine
       reset), in which ``STATE`` reads CLEAR.
   * - ``INT_LEN``
     - integration length in sample periods. The value is taken at the first
       sample of an integration, so a write during an integration applies to
       the next.
   * - ``DROP_COUNT``
     - adds the drop tag of each issued sample, saturating at 0xFFFFFFFF
   * - ``SAMPLE_COUNT``
     - adds 1 for each issued sample, wrapping
   * - ``FRAME_COUNT``
     - adds 1 when a frame's readout ends (READOUT to WAIT_EPOCH). Frame ``k``
       after an engine reset carries sequence ``k`` modulo 256 in its headers.
       With ``L`` the ``clk_rd`` edge that launches the frame's last word,
       READOUT ends at the edge ``L - 23`` and ``FRAME_COUNT`` adds 1 at
       ``L - 22``, while the frame's last 12 words are still to be sent:
       channel 15's last SRAM word is buffered at the end of cycle
       ``L - 26``, the block ends in ``L - 25``, the engine sees the frame
       done in ``L - 24``, and the count passes through its low-half stage
       into ``FRAME_COUNT`` at the next two edges.
   * - ``LOAD_NOW``
     - each set bit requests a full load at that channel's next sample
   * - ``LOAD_AT_EPOCH``
     - each set bit arms a full load at the next marked sample. A written 0
       leaves a bit as it was. A read returns the armed mask, and a bit clears
       when its load applies, when ``LOAD_CANCEL`` disarms it, or at an engine
       reset.
   * - ``LOAD_STEPS``
     - each set bit requests a step load at that channel's next sample
   * - ``DUMP_PENDING``
     - a bit is set when its channel dumps and cleared when the dump's header
       enters the packet buffer, up to 17 cycles before the packet starts on
       the bus. A header enters once two of the four buffer entries are free.
       Behind a block whose last word is launched at the ``clk_rd`` edge
       ``L``, that is in cycle ``L - 14`` (the entry ahead of the last two
       leaves at ``L - 16``, then one cycle in which the dump waits), so the
       bit reads 0 from ``L - 13``, and the packet starts at ``L + 4``.
   * - ``LOAD_CANCEL``
     - each set bit disarms that channel's armed epoch load, so that its bit
       of ``LOAD_AT_EPOCH`` reads 0. A written 0 leaves a channel as it is.
       ``LOAD_NOW`` and ``LOAD_STEPS`` requests are not touched. The mask acts
       in the cycle in which the write executes and does not wait for a
       sample. A read returns 0.
   * - ``SCRATCH``
     - any value, for ring tests
   * - Shadows (+0 to +4)
     - written at any time, including during an engine reset, and copied into
       the running state only by a load. A read returns the shadow as
       written: ``CODE_STEP`` keeps bits [29:0] and ``CODE_STATE`` bits [30:0],
       with ``DATA_SIGN`` in bit 30, which a full load copies into the data
       sign.
   * - Running (+8 to +10)
     - the channel's state after its last processed sample. A read waits for
       the channel's slot, at most 8 ``clk`` cycles.

A load changes the channel at one sample as given in the specification,
section 2.3. The three running-state registers of a channel are read by three
commands. While samples flow they come from different samples, and they form
one consistent set only while ``adc_clk`` is stopped.

5.1 Reading the running state
-----------------------------

Each running-state register holds the channel's state after the last sample
that the channel processed before the read executed. A read returns the whole
register from that one sample. The three registers of a channel are read by
three commands, so while samples flow each value comes from another sample,
and the three values are no snapshot of the channel. Reads in consecutive
frames lie one frame period apart. For ``N`` chips on the chain and
``ring_load`` high for ``H`` cycles of ``ring_clk``, that is
``(48 N + H) * 100 ns * fs`` samples at a sample rate ``fs``, as the table
below shows for one chip at 30 Msps.

=====  ===================  ===============================
Chips  ``ring_load`` high   Samples between the states read
=====  ===================  ===============================
1      6 cycles (minimum)   162
1      7 cycles             165
=====  ===================  ===============================

The host obtains a coherent state of a running channel in one of two ways:

1. By a full load at a marked sample (``LOAD_AT_EPOCH``). The channel's state
   at the epoch's own sample is then the shadows. Where that sample was
   dropped, the stored sample that carries the mark takes the shadows with
   both phases advanced by its mark offset ``u``, and from there every
   issued sample advances the phases by ``1 + tag`` steps. Unless the host
   cancelled it (section 5.2), the load has applied once the channel's bit
   of ``LOAD_AT_EPOCH`` reads 0.
2. By reading the three registers while ``adc_clk`` is stopped. No sample is
   issued then, so the three reads return the state after the last issued
   sample.

5.2 Cancelling an armed load
----------------------------

A ``LOAD_CANCEL`` write is answered 0x8 whether or not it came in time for
the marked sample, and ``LOAD_AT_EPOCH`` reads 0 after the epoch in both
cases. Neither the response nor the register therefore tells the host
whether a cancel that met an epoch stopped the load. The marked sample
reaches each channel's S0 within a window after ``epoch`` rises whose
shortest and longest delay the specification derives in section 2.3, and
inside that window each channel of the mask loads or not on its own
(section 6). A cancel that must act is handled by one of these rules:

1. The frame that carries the cancel ends, with ``ring_load`` low again,
   before the ``epoch`` whose load it stops rises. A cancel answered 0x8 in
   such a frame has disarmed every channel of its mask.
2. Where the host cannot keep to that, it lets the epoch pass, waits for the
   longest delay and then reads ``LOAD_AT_EPOCH``. A bit that reads 1 is
   still armed and can be cancelled by rule 1 before the next epoch. A bit
   that reads 0 means that the channel either loaded at the epoch or was
   cancelled. Where the host must know which, it reads the channel's running
   state with ``adc_clk`` stopped (section 5.1, method 2), which shows
   whether the channel took the shadows at the epoch.

6 Requests that meet
====================

Requests can meet on one address or resource in the cases below. Each has one
outcome, or its order is stated to be free. A cycle is a ``clk`` cycle, and
a channel's sample is the cycle in which the sample is in S0 for that channel.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A ring write to a channel's shadow near a load of that channel at the
       channel's sample ``M``
     - A write that executes in cycle ``M - 3`` or earlier is taken by the
       load at ``M``. A write that executes in ``M - 2`` or later is not, so
       the load takes the old shadow value, and the new value is kept for
       the next load. The write reaches the lane's shadows two cycles after
       it executes, and S0 chooses the load's operands in ``M - 1``.
   * - ``LOAD_NOW``, ``LOAD_STEPS`` or ``LOAD_AT_EPOCH`` written while a sample
       is in the lanes
     - Every channel of the mask acts at the first sample popped from the FIFO
       in a cycle after the write executes. A write that executes in a pop
       cycle acts at the sample after that one, for all channels of the mask.
   * - ``LOAD_AT_EPOCH`` written in the cycle of a marked sample of the channel
     - The load is armed for the next marked sample and does not apply at
       this one.
   * - ``LOAD_AT_EPOCH`` for an armed channel, executed in or after the pop
       cycle of the channel's marked sample and before that sample's S0
     - The load applies at the marked sample, and the channel stays armed for
       the next marked sample. For a channel in slot 3 the arm reaches the
       armed bit in the same cycle as the clear by the marked sample, and the
       arm wins. A cancel that reaches the bit in that cycle wins over both
       and leaves it at 0.
   * - ``LOAD_AT_EPOCH`` and ``LOAD_NOW`` for the same channel
     - Each applies at its own sample. If both fall on the same sample, one
       full load applies and both are consumed. The armed bit clears only at
       a marked sample or by a cancel.
   * - A step load and a full load at the same sample
     - The full load applies and consumes the step load.
   * - ``LOAD_CANCEL`` for an armed channel, executed in any cycle before the
       cycle of the channel's marked sample
     - The channel is disarmed, and the marked sample loads nothing. The
       channel's bit of ``LOAD_AT_EPOCH`` reads 0 from the cycle after the
       write executes.
   * - ``LOAD_CANCEL`` for an armed channel, executed in the cycle of the
       channel's marked sample
     - The cancel comes too late. The full load applies at that sample,
       whose operands were chosen in the cycle before, and the armed bit is 0
       afterwards.
   * - ``LOAD_CANCEL`` executed while a marked sample passes through S0
     - Each channel of the mask follows the two rows above on its own. The
       channels whose sample comes in a later cycle are disarmed, and the
       others load. A cancel does not wait for a sample boundary as the other
       load masks do.
   * - ``LOAD_CANCEL`` for a channel that is not armed
     - No effect, answered 0x8.
   * - ``LOAD_AT_EPOCH`` and then ``LOAD_CANCEL`` for the same channel, both
       before its marked sample
     - The channel is disarmed. Two ring commands execute too far apart for
       an arm and a cancel to reach the armed bit in the same cycle
       (specification, section 2.3).
   * - ``LOAD_CANCEL`` and then ``LOAD_AT_EPOCH`` for the same channel
     - The channel is armed for the next marked sample.
   * - ``LOAD_CANCEL`` for a channel with a pending ``LOAD_NOW`` or
       ``LOAD_STEPS`` request
     - The request is kept and applies at the channel's next sample.
   * - ``LOAD_NOW`` for an armed channel, then ``LOAD_CANCEL`` once the
       ``LOAD_NOW`` has applied at the channel's next sample and before its
       marked sample
     - The channel runs on from the state of the ``LOAD_NOW`` load. The marked
       sample loads nothing, so shadows written after the ``LOAD_NOW`` has
       applied stay out of the running state.
   * - ``LOAD_NOW`` for an armed channel, then new shadows and ``LOAD_CANCEL``
       while the ``LOAD_NOW`` is still pending
     - The ``LOAD_NOW`` applies at the channel's next sample with the shadows
       as they are at that sample, also where that sample is marked.
   * - ``LOAD_CANCEL`` during an engine reset or as the first command after
       ``rst_n``
     - Answered 0x9 and not executed. No armed load remains to cancel,
       because both resets clear every armed bit.
   * - ``LOAD_CANCEL`` during a sample-port reset
     - Executed and answered 0x8. The sample-port reset keeps the armed bits,
       so the cancel disarms the channels of its mask.
   * - Two writes of ``LOAD_NOW`` or ``LOAD_STEPS`` before the channel's sample
     - One load applies, with the shadows as they are at that sample.
   * - A read of ``DROP_COUNT``, ``SAMPLE_COUNT`` or ``FRAME_COUNT`` in the cycle
       in which it increments
     - The read returns the value before the increment.
   * - A read of a running-state register in the cycle of the channel's sample
     - The read returns the state after the previous sample.
   * - An epoch during readout (a marked sample in DRAIN or READOUT)
     - Armed epoch loads apply at the marked sample. No integration starts,
       and the next one starts at the first marked sample in WAIT_EPOCH.
   * - A marked sample during the clear pass
     - Armed epoch loads apply. No integration starts before IDLE.
   * - A dump while a histogram block is being sent
     - A dump whose cycle ``M`` is at least 27 cycles before the ``clk_rd``
       edge ``L`` that launches the block's last word (26 for a block from
       lane 0 or 2, channels 0 to 3 and 8 to 11) is sent right after that
       block, before the next. A later one is sent after the next block,
       whose header is then already buffered, unless a dump was already
       pending in that cycle. The header then waits until no dump is
       pending, and the pending dumps go first, lowest channel first. The
       block's last SRAM word is
       requested in cycle ``L - 32``, as the entry ahead of the last four
       leaves the buffer, and is buffered 6 cycles later (7 from lane 0 or
       2). The sequencer is back in IDLE in ``L - 24`` (``L - 23``), after
       the fourth-last entry has left at ``L - 24``, and writes the next
       header there unless a dump is pending, which it is from ``M + 3``. So
       the dump goes first if ``M + 3 <= L - 24`` (``L - 23``).
   * - Dumps of several channels pending at once
     - They are sent lowest channel first, between blocks.
   * - A new dump of a channel whose dump is still pending
     - The new dump overwrites the old one, which is never sent. The packet
       carries the flag and the new dump's sequence number, so the host also
       sees a gap in the sequence.
   * - A dump in the cycle in which the readout takes that channel's previous
       dump into a packet
     - The packet carries the new dump with its sequence number and the flag
       set, because the previous dump is never sent. Nothing stays pending.
   * - ``DUMP_EN`` cleared while dumps are pending or a dump packet is sent
     - The packet completes and the pending dumps are sent. Dumps after the
       write are not sent.
   * - ``DUMP_EN`` written near a dump whose S0 cycle is ``M``
     - The write decides that dump if it executes in ``M + 1`` or earlier.
       The dump reaches the readout in ``M + 2``, where ``DUMP_EN`` is read.
   * - ``CTRL`` written near a marked sample popped in cycle ``P``
     - ``RUN`` applies to that sample if the write executes in ``P - 1`` or
       earlier. The pop cycle reads ``RUN`` to decide whether the sample
       starts an integration.
   * - ``INT_LEN`` written near the first sample of an integration, popped in
       cycle ``P``
     - The new length is taken if the write executes in ``P`` or earlier. The
       integration's first sample reads ``INT_LEN`` in ``P + 1``.
   * - An engine reset during a packet
     - The packet is cut, and ``rd_valid`` falls on a ``clk_rd`` edge. Nothing is
       sent until the reset ends. Sequence numbers restart at 0.
   * - A ring command during an engine reset
     - An engine address is answered 0x9 and not executed until the engine
       has left its reset, two cycles after ``SOFT_RESET.ENGINE`` reads 0 again.
       Any other address is executed, and answered 0x8 or 0xA.
   * - A command that was being executed when an engine reset began
     - The command completes with status 0x8. A read returns either the value
       before the reset or the reset value, and the order is free.
   * - A write of 1 to a soft-reset bit while that reset lasts
     - The reset lasts until 32 cycles after the last such write.
   * - ``ring_load`` falls before the response is loaded
     - The command is executed only if ``ring_load`` and the stage's holding
       flag are both still high, after synchronization into ``clk``, when the
       command is captured. Otherwise it is not executed. In either case no
       response is loaded, and the stage shifts on with the command as it was,
       so the host sees no answer.
   * - A command while ``rst_n`` is low
     - Nothing is executed and nothing is loaded into the stage, which keeps
       shifting. The first command after ``rst_n`` rises is answered 0x9 and not
       executed.
   * - ``ring_load`` already high when ``rst_n`` is released
     - Whether this frame starts a request is free. If it does, the request is
       answered 0x9 as the first command after ``rst_n``.
   * - A sample that finds the FIFO full
     - The sample is dropped. The next stored sample carries the drop count
       (up to 3), every NCO advances by the missed steps at that sample, and
       ``DROP_COUNT`` adds the count when it is issued.
   * - An epoch whose marked sample is dropped
     - The mark moves to the next stored sample with its offset ``u``, the
       drops from the marked sample on. A load there takes the shadows
       advanced by ``u`` steps and an integration's first sample counts
       ``1 + u``; drops before the marked sample change neither.
   * - A marked sample that is stored with drop tag ``t``
     - Its mark offset is 0: the drops came before the epoch. A load takes
       the shadows unadvanced and the NCOs of other channels advance
       ``1 + t``.
   * - A second epoch before the first mark is stored
     - The two marks merge into one, whose offset counts from the first.
   * - An epoch or a sample during a sample-port reset
     - Both are ignored. The samples are not counted as drops, and the NCOs do
       not advance for them.
   * - A sample-port reset during an integration
     - The integration continues with the samples that are issued, and it ends
       after ``INT_LEN`` counted samples, later in time.
   * - ``CTRL.RUN`` cleared during an integration
     - The integration runs to its end and is read out, and the engine then
       goes to IDLE.
   * - ``INT_LEN`` written during an integration
     - The running integration keeps the length it started with.
   * - A shadow write during an engine reset
     - The write is executed and answered 0x8.
   * - A bin that saturates in the last sample of an integration
     - The flag is set in that channel's block of the frame that follows.
