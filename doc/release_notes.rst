.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.1 of sqm_chip
.. ---------------------------------------------------------------------------

=========================
sqm_chip release 1.1
=========================

1 Contents
==========

Release 1.1 is commit ``842a2c0`` of the repository. It holds the chip at
four lanes (16 channels, eight SRAMs): the register map and every view
generated from it, the bit-exact model with its tests, the self-checking
testbench of twelve runs, the constraints of both modes, the flow from
synthesis to a GDS with 65 pads, seal ring and fill, the project's own
layout, scan and four-state checks, and the scripts that write and read
back the hand-off views.

One ``make signoff`` from a clean checkout of that commit, run S9
(``runs/s9_release.rst``), gave SIGNOFF PASS: 30 applicable checks of
the sign-off command passed (lock, design, bench, coverage, mutants, gate
simulation, size, equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, antennas, power, IR drop, DRC and LVS with pads, seal
ring and fill, corners, parasitics, slack, clocks, electrical, SDC,
constraints, exceptions, goals and record), and every own check of the
project passed on the placed and routed layout. The release bars,
``signoff run signoff/sqm_chip.toml --release`` on the same checkout right
after S9 (run S9R), also gave SIGNOFF PASS with 30 checks passed. In that
mode the sign-off command leaves out the kit's extra DRC rules for a design
of over 10,000 cells. S9 ran them, with 0 markers.

2 Changes since release 1.0
===========================

Release 1.0 was commit ``33a0b2b``. The changes are listed below.

=====================================  ================================================================
Change                                 Effect
=====================================  ================================================================
Change C5, the mark offset             A mark that moves past dropped samples carries its offset from
                                       the epoch's own sample in the FIFO word (21 bits). A load at a
                                       marked sample advances the shadows by the offset, and an
                                       integration's first sample counts 1 plus the offset. This fixes
                                       review row V24. The interface is unchanged for the host.
Bench cases                            ``+test=epochs`` forces V24 (marks on later drops of a burst and
                                       on the first sample stored after drops) and V26 (a sample-port
                                       reset while a mark is pending).
Flow                                   Decap is seeded into bins whose rows are packed, the clock
                                       divider's scan output passes a delay cell, Metal4 keeps 0.10 of
                                       its tracks at global route, pad feeds keep clear of their own
                                       net's TopMetal1 stripes, and the route stage stops on any router
                                       violation.
=====================================  ================================================================

3 Rebuilding
============

The release is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It builds the chip to ``build/flow/11_final.gds``, runs every own check on
the placed and routed layout and the routed netlist, runs the sign-off
command into ``build/signoff/sqm_chip`` and writes the hand-off views into
``build/views`` with their manifest. The run takes about 85 minutes on 8
cores, of which the sign-off command takes about 65. ``make ci`` is the
shorter test command (about 15 minutes).

4 Hand-off
==========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s9_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst``
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

5 Open items
============

The items below stay open. The sign-off command judges none of them, and
``signoff/pending`` is empty.

- Setup at the slow corner is +0.728 ns and hold at the fast corner
  +0.069 ns, below the margins of the partial run S2 (+0.729 ns and
  +0.101 ns).
- Mutants 2, 5, 95, 97 and 102 survive. Mutant 2 is argued equivalent at
  the ports by reading (``runs/s6_mark_offset.rst``), and the others change
  nothing that the ports show.
- Power (71.7 mW at the workload) and the static IR drop (0.376% on VDD)
  are typical-corner figures with the kit's SRAM power model and no glitch
  power, and are therefore estimates.
