.. ---------------------------------------------------------------------------
.. release_notes.rst : release 1.2 of sqm_chip
.. ---------------------------------------------------------------------------

=========================
sqm_chip release 1.2
=========================

1 Contents
==========

Release 1.2 is commit ``f3bdd10`` of the repository, a metal-only change of
release 1.1 (commit ``842a2c0``). Every cell, its place and orientation, the
clock tree, the pads, the seal ring, the front-end fill and the top metals
with their fill are those of release 1.1. Change C6 is wired onto 47 spare
cells of 16 of the 74 spare groups that release 1.1 placed, and the 141
nets that it touches are routed again on Metal2 to Metal5.

One ``make signoff`` from a clean checkout of that commit, run S11
(``runs/s11_release.rst``), gave SIGNOFF PASS: 31 checks of the sign-off
command passed, the ``[frozen]`` check among them, and every own check of the
project passed on the patched layout and netlist.

2 Change C6
===========

``LOAD_CANCEL`` is a new write-only register at address 0x00C, a 16-bit
channel mask. Each set bit disarms that channel's armed epoch load (its bit
of ``LOAD_AT_EPOCH`` then reads 0), and a written 0 leaves a channel as it
is. ``ID.VERSION`` reads 0x02 (``ID`` reads 0x534D0210). A cancel acts in
the clock cycle in which it executes. A cancel that executes before the
cycle of the channel's marked sample stops the load, and one in that cycle
comes too late (interface section 6 gives every case, and section 5.2 the
host's rule). The integration notes give the host sequence "cancel an armed
load", which the ``loads`` run of the testbench performs.

3 Masks that change
===================

The masks that differ from release 1.1 are listed below, from a layer by
layer comparison of the two GDS files. Every other layer is identical.

========  ======================================================
Mask      Change
========  ======================================================
Metal2    wires and vias of the touched nets, metal fill around them
Via1      vias of the touched nets
Metal3    wires of the touched nets, metal fill around them
Via2      vias of the touched nets
Metal4    wires of the touched nets, metal fill around them
Via3      vias of the touched nets
Metal5    wires of the touched nets, metal fill around them
Via4      vias of the touched nets
========  ======================================================

4 Rebuilding
============

Release 1.2 is rebuilt from a clean checkout of its commit, with ``build``
linked to an empty folder, by one command:

.. code-block:: text

   make signoff

It rebuilds release 1.1 from commit ``842a2c0`` into ``build/base`` with that
commit's own Makefile and stops unless the routed DEF has the sha256 that
release 1.1's sign-off read. It then applies the change (``make eco``),
streams the GDS, runs the own checks, compares the masks, runs the sign-off
command into ``build/signoff/sqm_chip`` and writes the hand-off views of the
patched layout into ``build/views``. The run took 87 minutes on 8
cores. Release 1.1 itself is rebuilt by ``make signoff`` in a checkout of
commit ``842a2c0``.

5 Hand-off
==========

The hand-off is listed below. Nothing in ``build`` is committed.

=============================  ================================================
Item                           Where
=============================  ================================================
GDS, LEF, Liberty (3 corners)  ``build/views`` (``make views``), with manifest
Netlists, SPEF, SDC per mode   ``build/views``
Timing and IR excerpts         ``runs/s11_timing_ir.txt``
Pin table and board timing     ``doc/pins.rst`` (unchanged from release 1.1)
Register map and C header      ``doc/registers.rst``, ``sw/sqm_regs.h``
Host sequences, integration    ``doc/interface.rst``, ``doc/integration.rst``
=============================  ================================================

6 Open items
============

The items below stay open. The sign-off command judges none of them, and
``signoff/pending`` is empty.

- The spare groups that change C6 left unused no longer reach every flop
  within 200 um: the farthest flop lies 376.8 um from one. The 16 groups
  it used all lie in the middle of the core.
- Setup at the slow corner is +0.728 ns and hold at the fast corner
  +0.073 ns in shift mode, release 1.1's own paths, below the margins of
  the partial run S2 (+0.729 ns and +0.101 ns).
- The bench checks of review rows V33 and V35 and of the DRAIN length came
  after the release commit (``3eee5b3``) and ran in S11M, not in S11.
- Mutants 2, 95 and 97 survive the release draw and are proved equivalent
  at their units' outputs (``tools/mutant_proofs``); no whole-chip proof
  finished.
- Power (73.2 mW at the workload) and the static IR drop (0.383% on VDD)
  are typical-corner figures with the kit's SRAM power model and no glitch
  power, and are therefore estimates.
