.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

=====================
Design review results
=====================

1 Findings
==========

The architecture was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with a failing case and fixed in the
architecture. No requirement was eased. The last four rows are later changes
to the architecture (C1 to C4 in the specification), which were checked in
the same way.

The table gives, for each finding, the failing case, its severity, the fix,
the test or run that covers it, and the last run that passed that test.
Bench runs are runs of ``tb/sqm_chip_tb.sv`` selected by plusarg, and model
tests are pytest files in ``tests/model/``. S11 is the whole sign-off run of
release 1.2, commit ``f3bdd10`` (``runs/s11_release.rst``), whose ``make
signoff`` also ran the layout checks on the patched layout, scan shift and
the four-state check. S11M ran the bench, coverage and mutant checks on
commit ``3eee5b3``, whose bench adds the cases of rows V33 and V35. "CI at
3eee5b3" is the test command of the README on a clean clone of that
commit. S12 is the whole sign-off run of release 1.3, commit ``e1f1a68``
(``runs/s12_release.rst``), whose ``make signoff`` also held every clock
gate shut in a testbench run (``make gate-shut``) and flushed the scan
chains. A row marked "none (open)" has no covering test yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - R1
     - Isolated chips cancelled. Isolated +1 and -1 chips (128 of each per
       code period for PRN 1) were added unsigned into the same words, so
       the isolated histogram summed to noise. Isolated bins 16 to 39 were
       never written, because the next transition's rule took every sample
       after the isolated chip's first half.
     - high
     - Isolated chips take precedence within their window (at ``n``, at
       ``n-1``, or at ``n+1`` with ``f >= 8``), and their sums are signed by the
       isolated chip's value. The model and the host header give the update
       count per bin.
     - ``tests/model/test_iso_bins.py`` (a code period fills all 40 isolated
       bins with a coherent pulse). ``+test=bins`` (isolated chips of both
       polarities, frame compared word for word with the model).
     - S11 bench; model tests, CI at 3eee5b3
   * - R2
     - No rate margin. An ``adc_clk`` of 30 MHz + 50 ppm against a ``clk`` of
       120 MHz - 50 ppm filled the 8-word FIFO in about 3 ms and then dropped
       about 3,000 samples per second. Each drop left every NCO one sample
       (0.034 chip, half a bin) behind.
     - medium
     - A 2-bit drop tag travels with the next stored sample, which advances
       every NCO by ``1 + tag`` steps. Drops are counted in a ``clk`` register.
       The integration notes give the clock relation.
     - ``+test=overflow`` (``adc_clk`` faster than ``clk/4``, drop count read
       over the ring equals the bench's, NCO phases and histograms equal the
       model's). ``tests/model/test_drops.py``.
     - S11 bench; model tests, CI at 3eee5b3
   * - R3
     - The engine soft reset could not end. With its control in the engine,
       a level bit could not be cleared, because writes were refused during
       the reset, and a self-clearing pulse ended within 1 to 2 ns, less than
       the reset tree's skew.
     - high
     - Soft-reset bits and length timers sit in the register file, which only
       ``rst_n`` resets. Each soft reset ends by itself after its minimum
       length, and only engine addresses are refused meanwhile.
     - ``+test=resets`` (each soft reset alone in mid-traffic, a ring access in
       the first cycle after it, control registers read during it).
       ``+test=reset_min`` (each reset at its minimum length, alone and
       together, from a random state and in each cycle of a transfer).
     - S11 bench
   * - R4
     - A chip in ``rst_n`` broke the common ring. Its reset shift flip-flops
       drove a constant ``ring_dout``, so the chips after it executed
       reset-value commands, and ``rst_n`` rising mid-frame left a partial,
       misaligned command.
     - high
     - The 48 shift flip-flops and ``ring_dout`` are never reset. An all-zero
       command is a no-op, the first command after ``rst_n`` is answered "not
       executed", and the status tells a chip that did not answer apart.
     - ``+test=ring_chain`` (the chip between modelled chips, held in ``rst_n``
       during frames and released mid-frame, the other chips' commands and
       responses intact, nothing executed that was not sent).
     - S11 bench
   * - R5
     - The FIFO overflow flag and count crossed from ``adc_clk`` to ``clk``
       without a scheme. A multi-bit count read while it changed could return
       any value, and a ``clk``-side clear of an ``adc_clk`` flag never
       completed with ``adc_clk`` stopped.
     - medium
     - The drop count travels in the FIFO word (R2), and the count and flag
       live in ``clk``.
     - ``+test=overflow``. ``+test=resets`` with ``adc_clk`` stopped. The
       crossing check of the sign-off run.
     - S11 bench; S11 crossings
   * - R6
     - Halos were counted at about half their area (0.25 mm2 instead of
       0.463 mm2), so the planned core held 48% to 66% utilization instead of
       52%, and three 620 um tiles fix the core height.
     - medium
     - The area table was redone. The core is 1.95 x 1.86 mm with a
       0.79 x 0.765 mm notch, and its 1.35 mm2 of free area hold 0.70 mm2 of
       cells. The die is about 2.5 mm.
     - ``flow/check_floorplan.py`` on the placed and routed layout. The
       die-area goal of the limits.
     - S11 check-layout and goals (die area)
   * - R7
     - Lane 3's tile closed the east end of lane 0's band. That left no room
       beside it for lane 0's channel state and forced about 120 wires
       through a 60 um halo channel.
     - medium
     - Lane 3's tile moved to the south-east corner. Lanes 0 and 3 share the
       460 um gap where their bands end, and the far lanes get one more
       gather register.
     - Record in ``runs/`` of the first placement: layout picture, congestion
       map and global-route overflow.
     - R02 (record)
   * - R8
     - SRAM input hold binds at the slow corner. ``A_DIN`` needs 1.03 to
       1.20 ns of hold at slow (0.40 to 0.46 ns at fast) and the address
       0.85 ns, so registers a few microns away miss by about 0.7 ns on 328
       pins.
     - medium
     - Write address, write data and read address are launched from
       falling-edge registers, which give half a period of hold. Hold is
       repaired at both corners, and the falling-edge flip-flops stand ahead
       of the rising-edge ones in the scan chains.
     - Sign-off slack at the slow and fast corners in func on the routed
       layout. Scan-shift simulation through every chain.
     - S11 slack; S11 scan-shift
   * - R9
     - The readout pads at 10 pF exceed their Liberty limit of about 2 pF,
       and at 10 pF a pad falls up to 0.62 ns sooner than it rises. A
       ``rd_clk`` taken at the data registers' level of the tree failed output
       hold by about 0.35 ns.
     - medium
     - The output pads are listed as macro pins in the sign-off configuration,
       with the reason. ``rd_clk`` comes from the divider output ahead of the
       ``clk_rd`` tree, and data launch at least 0.7 ns after it.
     - Sign-off timing (output setup and hold on ``rd_*`` at both corners) and
       the electrical check on the routed layout.
     - S11 slack and electrical
   * - L1
     - The ring command rate falls with the chain length. The frame also needs
       six load cycles besides its ``48 N`` shift cycles.
     - low
     - The specification gives ``10,000,000 / (48 N + 6)`` frames per second,
       and the integration notes tabulate it.
     - ``+test=ring_chain`` (frames through a chain of several chips).
     - S11 bench
   * - L2
     - Rise and fall bins 32 to 39 get about half the updates of bins 0 to 31.
     - low
     - None needed in the design. The model and ``sw/sqm_bin_counts.h`` give the
       count per bin, so the host normalises.
     - ``+test=bins``, whose frames are compared word for word with the model.
     - S11 bench
   * - L3
     - The east side, with 19 outputs into 10 pF, needs more I/O supply than
       the north.
     - low
     - Two I/O supply pairs are on the east, and the north carries core
       supplies only.
     - Pad count per side in ``flow/check_floorplan.py``.
     - S11 check-layout
   * - L4
     - About four east signal pads face the notch.
     - low
     - Their wires run outside the core, between its edge and the pads.
     - Notch free of cells and wires in ``flow/check_floorplan.py``, on the
       placed and routed layout.
     - S11 check-layout and routing
   * - L5
     - A 32-bit bin sum can reach its limit at full scale within a long
       integration.
     - low
     - Sums saturate with a sticky flag in the block header, and the
       specification derives the longest safe full-scale integration.
     - ``tests/model/test_saturation.py``. ``+test=bins`` for the flag in the
       block header.
     - S11 bench; model tests, CI at 3eee5b3
   * - L6
     - An engine reset arrives in mid-packet.
     - low
     - The packet is left short and ``rd_valid`` falls on a ``clk_rd`` edge.
       The host discards a packet shorter than its kind's length.
     - ``+test=resets`` (engine reset in mid-frame).
     - S11 bench
   * - L7
     - Channel state written piecemeal while the NCOs run.
     - low
     - Shadow registers and a load at the channel's next sample copy the whole
       state at once.
     - ``+test=loads`` (a running channel loaded).
     - S11 bench
   * - L8
     - A chip whose ``clk`` is stopped returns the host's own command.
     - low
     - Every status has bit 47 set and no command has, so the host tells the
       two apart.
     - ``+test=ring_chain`` (``clk`` of the chip held).
     - S11 bench
   * - L9
     - The SRAM read-to-capture margin is about 0.8 ns at the slow corner,
       not 1 ns, and the DOUT wire crosses the pin-side halo.
     - low
     - The capture flip-flops stand as close to the pins as pin access allows.
     - Placed timing of this path in ``runs/``. Sign-off timing on the routed
       layout.
     - S11 slack
   * - C1
     - Every frequency update rewound the channel's phases and code. The only
       load copied all shadows, so a tracking loop that changed a step at
       each code period also set phases, chip index and prompt sums back to
       stale shadow values.
     - high
     - ``LOAD_STEPS`` copies only the carrier and code steps, and everything
       else keeps running.
     - ``+test=loads`` (step loads on running channels, compared with the
       model). ``tests/model/test_loads.py``.
     - S11 bench; model tests, CI at 3eee5b3
   * - C2
     - Navigation data bits cancelled the histogram sums. A data bit lasts
       20 ms and can flip the signal's sign at each bit edge, so over an
       integration the contributions of both signs cancelled.
     - high
     - Every contribution is multiplied by the data sign, the sign of the
       channel's last dumped prompt I sum. A bit change costs one code
       period of wrong sign.
     - ``+test=databits``. ``tests/model/test_databits.py``.
     - S11 bench; model tests, CI at 3eee5b3
   * - C3
     - A load took effect at an unknown sample, because ``epoch`` entered
       ``clk`` apart from the samples it referred to.
     - medium
     - ``epoch`` is synchronized into ``adc_clk`` and travels as a mark in the
       FIFO word. ``LOAD_AT_EPOCH`` loads and integrations start exactly at the
       marked sample.
     - ``+test=epoch_readout``. ``+test=loads``. ``tests/model/test_loads.py``
       (an armed load waits for the mark).
     - S11 bench; model tests, CI at 3eee5b3
   * - C4
     - A load did not fill the five-chip window, so the first samples after a
       load were binned with a stale window.
     - medium
     - The loaded G1 and G2 are the state at chip ``n-2``, and the window is
       read from stages 10 to 6 of both registers.
     - ``+test=loads``. ``tests/model/test_loads.py`` (the window is right at
       the first sample after a full load).
     - S11 bench; model tests, CI at 3eee5b3

2 Review of the changed architecture
=====================================

The architecture with the four later changes was checked again in the same
way. The table below gives each fault that was shown, its severity, the fix
or the reason for none, the covering test or run, and the last run that
passed it. Rows marked open are also listed in ``signoff/pending`` under
project keys.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - V1
     - In shift mode a 1 shifting through a soft-reset timer flop started
       that soft reset, which cleared every flop of its domain in the middle
       of the shift.
     - high
     - Soft resets are blocked under ``test_mode``. Only ``rst_n`` reaches
       flops in shift mode.
     - ``make scan-shift`` (every chain, timer flops included, flushes a
       pseudo-random pattern unchanged).
     - S11 scan-shift
   * - V2
     - The gap between the tiles of lanes 0 and 3 could not hold all the
       logic the plan put there.
     - high
     - The placer spreads each lane's logic from its band into the inner
       region at 52% of the free area. No density target is set per region.
     - ``flow/check_floorplan.py`` (placement density per region in 100 um
       windows, limit 77.5%) on the placed and routed layout.
     - S11 check-layout
   * - V3
     - A lane clock gate that closed in the middle of a rotation left the
       rotating channel state one position off the slot counter.
     - high
     - The lane gate opens and closes only at rotation boundaries and stays
       open for two rotations after the last sample, a pending NOW read or an
       SRAM access. Load flags and the falling-edge SRAM registers are on the
       ungated clock.
     - Every bench run has idle gaps in the sample stream and compares
       histograms, dumps and NOW registers with the model.
     - S11 bench
   * - V4
     - The plan counted 6,000 flops, while the register map and the pipelines
       give about 10,100, so the planned core reached 72% utilization.
     - medium
     - The core is sized from the synthesized area at 52% of the free area
       (2.35 x 1.86 mm) and the die follows (3.09 x 2.70 mm).
     - ``runs/r01_lane_count.rst``, placement record,
       ``flow/check_floorplan.py``.
     - S11 check-layout
   * - V5
     - A prompt add late in the pipeline would dump a sum without the last
       sample of the period and set the wrong data sign.
     - medium
     - The prompt add of a sample completes before the same channel's next
       S0, so the dump holds every sample of the period.
     - ``+test=workload`` and ``+test=databits`` (dumps compared with the
       model).
     - S11 bench
   * - V6
     - An engine reset cleared the readout outputs asynchronously, up to 10
       ns after a ``clk_rd`` edge, inside the board's capture window.
     - medium
     - The output registers are reset only by ``rst_n``. The engine reset
       ends a packet on a ``clk_rd`` edge.
     - ``+test=epoch_readout`` (engine reset in the middle of a packet).
     - S11 bench
   * - V7
     - A DRAIN state that waited for the lanes' busy flag also waited for
       pending loads, so an armed load lost an epoch or a stopped ``adc_clk``
       hung the readout.
     - medium
     - DRAIN is a fixed wait of 16 cycles after the last accumulated sample,
       independent of load requests.
     - ``+test=epochs`` (a load pending across DRAIN with ``adc_clk`` stopped,
       the DRAIN length read in ``STATUS``).
     - S11 bench
   * - V8
     - An ``epoch`` pulse shorter than one ``adc_clk`` period could fall
       between two edges and be missed.
     - medium
     - The interface gives the minimum ``epoch`` high and low times of two
       ``adc_clk`` periods.
     - ``+test=epochs`` (epoch pulses of two ``adc_clk`` periods high and low).
     - S11 bench
   * - V9
     - A chip whose ``clk`` stopped during a frame could execute a half-
       shifted word of a later frame when ``clk`` returned.
     - medium
     - The ``clk`` side executes a request only while the synchronized
       ``ring_load`` and the stage's holding flag are both high.
     - ``+test=ring_chain`` (``clk`` held during a frame).
     - S11 bench
   * - V10
     - An ``epoch`` level already high at the end of a sample-port reset was
       taken as a rising edge and marked a sample.
     - low
     - The epoch synchronizer and its edge detector reset to 1.
     - ``+test=epochs`` (``epoch`` high across the end of a sample-port reset).
     - S11 bench
   * - V11
     - A load whose marked sample was dropped applied the epoch's phases to a
       later sample, so the channel started ``t`` samples late.
     - low
     - A full load on a sample with drop tag ``t`` takes the shadow advanced
       by ``t`` steps.
     - ``tests/model/test_loads.py`` (tagged load). ``+test=epochs`` (an
       overflow drops the marked sample of an armed load).
     - S11 bench; model tests, CI at 3eee5b3
   * - V12
     - A load mask written during a sample's slots loaded some channels at
       this sample and the rest at the next.
     - low
     - The register file hands each mask to the lanes in the pop cycle, so
       every channel of a mask loads at the same sample.
     - ``+test=loads``.
     - S11 bench
   * - V13
     - An equality test of the integration count could miss ``INT_LEN`` when
       a tag stepped past it.
     - low
     - The integration ends at the first sample whose count reaches or passes
       ``INT_LEN``, which is taken at the first sample.
     - ``tests/model/test_readout_format.py`` (``INT_LEN`` taken at the
       start).
     - model tests, CI at 3eee5b3
   * - V14
     - A loaded chip index of 1023 skipped the dump of its period.
     - low
     - The chip index wraps with a dump at 1022 or above. G1 and G2 must be
       nonzero, which the interface states.
     - ``tests/model/test_loads.py`` (chip 1023 wraps with a dump).
     - model tests, CI at 3eee5b3
   * - V15
     - Three NOW reads of a running channel come from samples about 160
       apart, so they give no coherent snapshot.
     - low
     - Not fixed. The host hands over a channel by a load at a marked sample,
       whose state it knows.
     - ``doc/interface.rst`` section 5.1 states what a read returns.
       ``+test=epochs`` checks it.
     - S11 bench
   * - V16
     - A dump packet read from live registers could carry I and Q of
       different periods.
     - low
     - The readout takes I, Q and the header in one cycle at the packet
       start.
     - ``+test=epoch_readout`` (a dump while a block is sent).
     - S11 bench
   * - V17
     - ``ring_dout`` is unknown after reset until 48 bits have shifted, by
       design.
     - low
     - Stated in the specification. The four-state check reads ``ring_dout``
       after 48 known bits.
     - ``make fourstate``.
     - S11 fourstate
   * - V18
     - An input delay without ``-min`` checked input hold against the latest
       change only.
     - low
     - Every input has ``-min 0`` at the pin.
     - ``make early`` (constraints), sign-off hold at the fast corner.
     - early check, CI at 3eee5b3; S11 slack
   * - V19
     - A sample-port reset drops up to about 18 samples that advance no NCO
       and are not counted.
     - low
     - Stated in the interface. The host reloads its channels at the next
       epoch after a sample-port reset.
     - ``+test=resets`` (sample-port reset in mid-traffic).
     - S11 bench
   * - V20
     - The 0x9 refusal during a soft reset cannot be reached through the
       ring, since a reset ends before the next frame.
     - low
     - Stated in the specification. The first access after a reset is tested
       through the sample port and the readout.
     - ``+test=resets``. Coverage exclusions come with coverage.
     - S11 bench and coverage
   * - V21
     - A testbench ``adc_clk`` a few ppm faster than ``clk/4`` drops samples
       and lowers the measured rate.
     - low
     - The workload run makes ``adc_clk`` exactly four ``clk`` periods.
     - ``+test=workload`` (prints ``FIGURE sustained_msps 30.0``).
     - S11 bench (goal)
   * - V22
     - The kit has no SRAM view at -40 C, so the fast corner mixes views.
     - low
     - The fast corner uses the SRAM's -55 C view, stated in the sign-off
       configuration.
     - Sign-off timing at the fast corner.
     - S11 corners and slack
   * - V23
     - A full load always set the data sign to +1, so a load during a -1 data
       bit summed its first period with the wrong sign.
     - low
     - ``CODE_STATE`` bit 30 gives the data sign that a full load takes.
     - ``tests/model/test_loads.py`` (load takes the data sign).
     - model tests, CI at 3eee5b3
   * - V24
     - A load whose marked sample is dropped after earlier drops of the same
       burst starts early. The next stored sample carries the tag of the
       whole burst, and the load advances the shadows by that tag, so the
       channel starts ahead by the drops before the mark. A load on a marked
       sample that is stored after drops starts ahead by its whole tag.
       Found by reading the drop-tag rule.
     - low
     - Change C5 (section 3). The write side counts the drops from the
       marked sample on in an offset that travels in the FIFO word, a load
       at a marked sample advances the shadows by it, and an integration's
       first sample counts 1 plus it.
     - ``tests/model/test_mark_offset.py``; ``+test=epochs`` (a mark on the
       second drop of a burst, a mark on the first sample stored after a
       burst, an integration started at the third drop of a burst).
     - S11 bench

3 Review of change C5
=====================

Change C5 gives a mark that moves past dropped samples a 2-bit offset from
the epoch's own sample, so that loads and integrations at the mark refer to
that sample (specification section 2.1). The changed specification was
checked against the requirements in the same way. The table below gives
each fault that was shown and its disposition.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - V25
     - A load advanced by ``u`` steps whose code phase carries copied the
       chip index, G1 and G2 unadvanced in the text, which would leave the
       code one chip late.
     - medium
     - Section 2.3 states that the shadows advance as a running channel
       does, so a carry shifts G1 and G2 and moves the chip index on
       without a dump. The design already did so.
     - ``tests/model/test_loads.py`` (a moved mark whose advance carries from
       chip 1022 to 0).
     - model tests
   * - V26
     - A pending mark across a sample-port reset was not defined, so a stale
       mark could apply an armed load at a sample after the reset.
     - medium
     - The sample-port reset clears a pending mark and its offset with the
       tag (sections 2.1 and 7.1). The design resets them with the rest of
       the ``adc_clk`` logic.
     - ``+test=epochs`` (a sample-port reset while the mark of an armed load
       is pending: the load stays armed, no integration starts, and the next
       epoch applies it).
     - S11 bench
   * - V27
     - A second epoch whose own sample is the stored one met two rules, the
       merge and ``u = 0``.
     - low
     - The merge takes precedence and ``u`` counts from the first epoch
       (section 2.1). Two epochs within one run of drops need ``epoch``
       pulses shorter than the two ``adc_clk`` periods of interface
       section 1, so the case stays outside normal operation.
     - ``tests/model/test_mark_offset.py`` (merged marks).
     - model tests
   * - V28
     - The text said an integration covers ``INT_LEN`` samples from the
       epoch, while a last sample with a tag can take the count past
       ``INT_LEN``.
     - low
     - Section 2.7 says the count runs from the epoch's own sample, and that
       the sample which reaches or passes ``INT_LEN`` is accumulated.
     - ``tests/model/test_mark_offset.py`` (integration from a moved mark);
       ``+test=epochs`` (the same on the chip).
     - S11 bench
   * - V29
     - An ``epoch`` already high when a sample-port reset ends could be taken
       as an edge.
     - low
     - Section 2.1 states that the synchronizer and the detector's history
       reset to 1, as the design does (V10).
     - ``+test=epochs`` (``epoch`` high across a sample-port reset).
     - S11 bench
   * - V30
     - The claim that phase stays continuous for any ``adc_clk`` up to
       ``clk`` fails above three quarters of ``clk``, where the write side can
       see five edges between two freed words.
     - low
     - Section 2.1 bounds the claim at three quarters of ``clk`` (90 MHz) and
       derives it. The port's limit is 30 MHz.
     - Derivation only. ``+test=overflow`` runs ``adc_clk`` bursts at 10 to
       31 ns without checking this bound.
     - none needed

4 Review of change C6
=====================

Change C6 adds ``LOAD_CANCEL``, a write-only register at 0x00C whose 16-bit
mask disarms armed epoch loads, and raises ``ID.VERSION`` to 0x02
(specification section 2.3, interface sections 5 and 6). The changed
specification and interface were checked against the requirements in the
same way, and the lane clock gate of specification section 6.1 with them.
The table below gives each fault that was shown and its disposition.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - V31
     - The S0 operand registers on ``clk`` read position 1 of a rotation
       that the lane gate has stopped. The case let the rotation stop with
       channel 3 at position 0 while the slot counter ran on, so that the
       first S0 after the gate opened wrote the operands of channels 0, 4,
       8 and 12 into channels 3, 7, 11 and 15, also around a running-state
       read with ``adc_clk`` stopped.
     - none (text)
     - Not a fault of the design. The gate passes or blocks whole
       rotations, so a stopped rotation is in step with the slot counter
       when the gate opens, the slot-3 S0 that follows the last closed cycle
       never has a sample, and an S0 without a sample writes its channel
       back unchanged. Sections 6.1 and 2.4 now state this.
     - The seven script runs (``workload``, ``bins``, ``overflow``, ``loads``,
       ``databits``, ``epoch_readout``, ``epochs``) read running state with
       ``adc_clk`` stopped, after the gate has closed and a read has opened
       it, and compare it with the model.
     - S11 bench
   * - V32
     - With channels 0 to 7 armed, a ``LOAD_CANCEL`` of 0x00FF that executes
       three cycles after the pop of the marked sample lets channels 0, 1,
       4 and 5 load and disarms the others. The response is 0x8 and
       ``LOAD_AT_EPOCH`` then reads 0 for all eight, so the host cannot tell
       which channels took the shadows, and no delay from ``epoch`` to the
       marked sample was given that would let it keep its cancels clear.
     - medium
     - No change of the design, since C6 is released as a metal-only change.
       Specification section 2.3 derives the delay from ``epoch`` to the
       marked sample's S0 cycle, 125 ns to 433 ns at 30 Msps (533 ns for a
       mark moved past three drops). Interface section 5.2 and integration
       notes section 5.5 state that the response does not tell and give the
       host's rule. A cancel that must act is sent in a frame that ends
       before the epoch, or the host waits for the epoch, reads
       ``LOAD_AT_EPOCH`` and, if it must know, the running state with
       ``adc_clk`` stopped.
     - ``+test=loads``, cancels swept across the epoch (each channel either
       loaded or did not, never a mix).
     - S11 bench
   * - V33
     - An armed slot-3 channel whose marked sample was popped in ``P - 4`` is
       in S0 in ``P + 1``. A ``LOAD_AT_EPOCH`` write for it that executes in
       ``P - 4`` to ``P - 1`` reaches the flag at the edge that ends ``P + 1``,
       where the marked sample clears it. The specification gave no
       priority, and if the clear won, the new arm was lost while its bit
       read 0 as if applied.
     - medium
     - Specification section 2.3 and interface section 6 state that the arm
       wins over the clear by the marked sample and a cancel wins over both.
       The design already lets the set term win.
     - ``+test=loads``, a second arm swept one cycle a step across the
       marked sample of armed channels in slots 0 to 3. Four steps bring the
       arm to the slot-3 flags in the cycle of the clear, and every channel
       stays armed.
     - S11M bench
   * - V34
     - Channel 5 is armed, and a ``LOAD_NOW`` for it waits for a sample with
       ``adc_clk`` at 100 kHz while new shadows and then ``LOAD_CANCEL`` are
       written. The ``LOAD_NOW`` takes the new shadows, while the C6 rows said
       that shadows written after the ``LOAD_NOW`` stay out of the running
       state.
     - low
     - Specification section 2.3, interface section 6 and integration notes
       section 5.5 qualify the rule with "once the ``LOAD_NOW`` has applied",
       and state that a pending ``LOAD_NOW`` takes the shadows as they are at
       its own sample, also a marked one.
     - ``tests/model/test_cancel.py`` (a cancel after the ``LOAD_NOW`` has
       applied keeps its state); ``+test=loads`` (channel 8, cancelled while
       its ``LOAD_NOW`` waits, which then takes the shadows written after it).
     - S11 bench
   * - V35
     - The row for a shadow write against a load copy named no cycle. A
       testbench that took the copy cycle as ``M`` expected a write that
       executes in ``M - 1`` or ``M - 2`` to be taken, while S0 chooses its
       operands in ``M - 1`` from shadows that a write reaches two cycles
       after it executes.
     - low
     - Interface section 6 states that a shadow write that executes in
       ``M - 3`` or earlier is taken by the load at ``M`` and one in ``M - 2``
       or later is not, as the register file's write pulse and the lane's
       input stage give.
     - ``+test=loads``, a shadow write swept one cycle a step across the
       epoch load of channel 2. The load takes the write up to ``M - 3`` and
       the old value from ``M - 2``, never part of the write.
     - S11M bench

5 Review of change C7
=====================

Change C7 puts a clock gate on every register bank that keeps its value in
most cycles, keeps the channel state and the prompt sums in place instead of
rotating them, and removes the hold multiplexers (specification sections 2.4
and 6.1), for release 1.3. The requirements, the changed specification and a
description of the change were checked again by working cases through them,
without the RTL. The table below gives each fault that was shown, its
disposition once the RTL was read against it, and the test that covers it.
Where the case does not arise in the RTL, the fix is to the text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - V36
     - A load mask written in a slot-2 cycle would be delivered twice if the
       held masks took the write data directly behind their gate: once with
       the pulses of that cycle and again four cycles later.
     - high
     - Not a fault of the RTL, whose held masks keep their logic behind the
       gate and clear in a slot-2 cycle ahead of the OR with a write.
       Section 6.1 now states that a write in a slot-2 cycle goes to the
       pulses only.
     - ``make mask-delivery`` proves on the register file, from reset and
       for every mask bit, that each executed write is delivered in exactly
       one pulse, in the slot-3 cycle after the first slot-2 cycle at or
       after the write, and that no pulse comes without a write (unbounded
       proof, and a bounded check of four slot periods). A copy that keeps a
       mask written in a slot-2 cycle fails it.
     - S18 mask-delivery
   * - V37
     - The write word and the gather word of ``u_hist`` were given as loaded
       by "an update in S3", which reads as the edge that ends S3 and would
       write the previous channel's sum after a cycle without an update.
     - high
     - Not a fault of the RTL: both gates take the S3 registers
       (``capture_update``, ``capture_ext``), which hold during S4, so the
       banks load at the end of S4 from the add result and the DOUT
       capture. The table now names that edge.
     - Every run with accumulation compares each histogram frame word by
       word with the model; ``make gate-shut`` fails a run with each of the
       eight ``u_hist`` gates held shut.
     - S12 bench, S12 gate-shut
   * - V38
     - A dump from an idle bus could start one ``clk_rd`` cycle late if the
       transmitter enable saw the buffered entries only after the start
       edge.
     - medium
     - No change of the RTL. The interface did not give the start cycle of
       a dump. doc/interface.rst and section 3.2 now state it: the
       ``clk_rd`` edge that ends cycle ``M + 8``, or ``M + 9``, with ``M``
       the channel's S0 cycle with the wrapping sample, the transmitter's
       clock gate passing rising edges from one ``clk_rd`` period after the
       first rising edge at which the buffer holds an entry. The probe of
       run S23 measured it on the RTL.
     - ``+test=exact_cycles`` goes on with a frame header after 2,400
       ``clk`` cycles of idle (20 us at 8.333 ns), at ``P + 28`` or
       ``P + 29`` in every slot phase and both ``clk_rd`` phases, and a dump
       from an idle bus at ``M + 8`` or ``M + 9`` of its own count of ``M``
       after a short and a 2,400-cycle idle. The fault
       ``idle_start_late`` fails it, and so does the transmitter gate held
       open (``make gate-open``). Only one of ``M + 8`` and ``M + 9`` ends
       with a ``clk_rd`` rising edge in each ``clk_rd`` phase, and S23
       found its count of ``M`` exact in both of its series (``M + 9`` and
       ``M + 8``), so the check pins the start cycle.
     - S18 bench, S23 probe
   * - V39
     - The source of a NOW read was not stated. Taken from the S0 operand
       registers it would return a shadow while a load is pending with
       ``adc_clk`` stopped.
     - medium
     - NOW reads take the entry of the engine's slot through the lane's own
       slot copy, never the operand registers. Section 6.1 now says so.
     - ``+test=loads`` goes on with the case ``now_pending``: NOW reads of
       one channel in every slot and lane with ``LOAD_NOW``,
       ``LOAD_AT_EPOCH`` and ``LOAD_STEPS`` pending and ``adc_clk`` stopped,
       again after the restart and at the marked sample, each compared with
       the model. The fault ``now_from_operands`` fails it.
     - S18 bench
   * - V40
     - ``lane_clk_en`` has no term for a readout or clear access in flight.
       With ``adc_clk`` stopped during the last block of a frame, the last
       read and its zero write could miss their lane edges.
     - medium
     - No change of the RTL: the CLEAR, DRAIN and READOUT terms of the
       enable hold the lanes open until the last access is written, which
       the run shows.
     - ``+test=epoch_readout`` goes on with the case ``readout_stop``:
       ``adc_clk`` stops in block 14 of a frame until after its last block,
       and stops again through the clear pass of an engine reset; every
       word of that frame and the next two is compared with the model. The
       fault ``lane_enable_no_readout`` fails it.
     - S18 bench
   * - V41
     - "A gate held open changes power only" is false once the hold
       multiplexers are gone: a shadow field gate held open takes every
       shadow write of the lane.
     - medium
     - Section 6.1 lists the gates held open that change power only: three
       whose banks keep their value and 30 whose extra loads are never
       read or repeat the value they hold, each with its reason, and two
       long-count gates, of which ``u_cg_frame_count`` is judged by no run
       (65,536 frames), so that case stays open.
     - ``make gate-open`` holds each gate open: every other gate fails a
       run, the listed ones pass every run, ``u_cg_count`` fails the
       saturation run on ``SAMPLE_COUNT``. A copy of the list without one
       power-only gate fails the check (``make gate-open-test``).
       ``make gate-proofs`` proves 32 of the 33 listed gates formally at
       their units; ``u_cg_command`` is undecided and listed with its
       reason, and each unit's job fails on a gate that is not listed.
     - S18 gate-open, gate-proofs
   * - V42
     - The prompt sums open in every S2 cycle while the lane runs, also
       without a sample, and would add a stale contribution twice in the
       tail periods.
     - low
     - Not a fault of the RTL: the contribution is zero without a sample in
       S1, so the sums add zero, as the rotation of release 1.2 did.
       Section 6.1 now says so.
     - ``+test=overflow`` goes on with the case ``sample_gaps``: samples
       with gaps of 1, 2, 3, 5 and 9 slot periods and of periods that fit
       no slot pattern, and ``adc_clk`` stopped and restarted several times
       inside the integration; every dump and the frame are compared with
       the model. The fault ``prompt_stale_add`` fails it.
     - S18 bench
   * - V43
     - The enable of the low halves of the packet buffer entries would hold
       a path from the ``clk_rd`` read pointer through the space test.
     - low
     - Not a fault of the RTL: the enable is ``gather_word_valid``, the dump
       capture (``step`` and the register ``dump_wait``) and a window of
       registers on ``clk``. The space test stays in the write decode
       behind the gate.
     - ``make gate-enable`` reads the worst setup and hold at the enable of
       all 188 gate cells from the sign-off timing of each mode and corner
       and fails on a negative one; broken tables fail it
       (``make gate-enable-test``). The figures are in the run record.
     - S18 gate-enable
   * - V44
     - The meaning of bit 64 of the packet buffer entries was not stated. A
       header keeps the high half of an earlier word, and a last-word flag
       there would end the packet early.
     - low
     - Bit 64 is the last-word flag, and the transmitter reads it only for
       gathered words. Section 6.1 now says so.
     - Every run with packets compares them with the model.
     - S12 bench
   * - V45
     - The clock and the load cycle of the lane's shadow write data stage
       were not stated.
     - low
     - Section 6.1 states that the stage is on ``clk`` and loads with
       ``in_sh_we``, from the register file's ``sh_we``.
     - ``+test=loads`` sweeps a shadow write across a load and compares
       with the model (row V35).
     - S12 bench
   * - V46
     - "Lane slot plus 2" for the channel in S2 reads wrongly against the
       engine's slot counter, which runs a cycle ahead.
     - low
     - Section 6.1 defines the lane slot as the channel in S0 and gives the
       channel in S2 as the lane slot minus 2.
     - none (text)
     - \-
   * - V47
     - The cycle at which ``SAMPLE_COUNT``, ``DROP_COUNT`` and
       ``FRAME_COUNT`` take a pop or a frame was not stated after the
       counters were split behind gates.
     - low
     - The counters keep the two steps that release 1.2 already had, now
       behind gates, so a count takes a pop in the same cycle. Section 6.1
       says so.
     - ``+test=registers`` and ``+test=exact_cycles`` read the counts.
     - S12 bench
   * - V48
     - Section 8.3 counted 156 shadow bits per channel, and section 10 sized
       the chains for 6,000 flip-flops.
     - low
     - Section 8.3 gives 157 bits. Section 10 derives the chains from the
       flip-flops of release 1.3.
     - ``make scan-shift`` flushes every chain of the routed netlist.
     - S12 scan-shift

6 Coverage
==========

The model tests, the twelve bench runs (``workload``, ``bins``, ``resets``,
``reset_min``, ``ring_chain``, ``overflow``, ``epoch_readout``, ``loads``,
``databits``, ``registers``, ``epochs`` and ``exact_cycles``, of which four
go on with further cases since release 1.3.1), the saturation run beside
them, the planted faults, the floorplan and layout checks and the records
in ``runs/`` exist. The ``workload`` run
measures the sustained sample rate and gives the activity for the power
analysis. The routed checks were made in the whole sign-off run S11: timing
at every corner in both modes (R8, R9, L9), the electrical check of the
readout pads (R9), the crossing check (R5), the routing check and the
layout check with the notch free of wires (L4), the region density (V2) and
the scan-shift simulation through every chain of the patched netlist (R8,
V1).
