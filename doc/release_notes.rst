.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.0 of sqm_chip
.. ---------------------------------------------------------------------------

=========================
sqm_chip release 1.0
=========================

1 Contents
==========

Release 1.0 is commit ``33a0b2b`` of the repository. It holds the chip at
four lanes (16 channels, eight SRAMs) from the frozen RTL of commit
``0f16820``: the register map and every view generated from it, the
bit-exact model with its tests, the self-checking testbench of twelve runs,
the constraints of both modes, the flow from synthesis to a GDS with 65
pads, seal ring and fill, the project's own layout, scan and four-state
checks, and the scripts that write and read back the hand-off views.

One ``make signoff`` from a clean checkout of that commit, run S5
(``runs/s5_release.rst``), gave SIGNOFF PASS: all 30 applicable checks of
the sign-off command passed (lock, design, bench, coverage, mutants, gate
simulation, size, equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, antennas, power, IR drop, DRC and LVS with pads, seal
ring and fill, corners, parasitics, slack, clocks, electrical, SDC,
constraints, exceptions, goals and record), and every own check of the
project passed on the placed and routed layout. The release bars,
``signoff run signoff/sqm_chip.toml --release`` on the same checkout right
after S5, also gave SIGNOFF PASS with 30 checks passed. In that mode the
sign-off command leaves out the kit's extra DRC rules for a design of over
10,000 cells. S5 ran them, with 0 markers.

2 Rebuilding
============

The release is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It builds the chip to ``build/flow/11_final.gds``, runs every own check on
the placed and routed layout and the routed netlist, runs the sign-off
command into ``build/signoff/sqm_chip`` and writes the hand-off views into
``build/views`` with their manifest. The run takes about 90 minutes on 8
cores, of which the sign-off command takes about 60 and the metal fill 13.
``make ci`` is the shorter test command (about 13 minutes).

3 Hand-off
==========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s5_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst``
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

4 Open items
============

The items below stay open. The sign-off command judges none of them.

- Design review row V24: a load whose marked sample is dropped after
  earlier drops of the same burst starts early by those drops. It was found
  by reading the drop-tag rule, and no bench run forces it. It is listed in
  ``signoff/pending``.
- Mutant 2 of the all draw (a capture flag of lane 1 without reset)
  survives and has not been analysed. Mutants 5, 95, 97 and 102 survive
  and change nothing at the ports.
- Hold at the fast corner is +0.064 ns and setup at the slow corner
  +0.683 ns, below the margins of the partial run S2 (+0.101 ns and
  +0.729 ns). A larger hold margin took the routed utilization over its
  target (``runs/s4_hold_margin.rst``).
- Power (71.3 mW at the workload) and the static IR drop (0.377% on VDD)
  are typical-corner figures with the kit's SRAM power model and no glitch
  power, and are therefore estimates.
