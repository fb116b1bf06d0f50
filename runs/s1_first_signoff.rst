.. ---------------------------------------------------------------------------
.. s1_first_signoff.rst : first whole sign-off run
.. ---------------------------------------------------------------------------

S1 First whole sign-off run
===========================

The sign-off command was run whole (``signoff run signoff/sqm_chip.toml -j 8``,
all groups, modes ``func`` and ``shift``, corners slow, typical and fast) on
the layout of commit ``8d968cb``: synthesized netlist ``1_synth.v``, routed
DEF ``10_route.def`` and GDS ``11_final.gds`` with seal ring and fill. It
took about 61 minutes, most of it in DRC. The verdict was SIGNOFF FAIL.

The checks ended as below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   FAIL  structure    5 of 6 items passed, 40 s
   PASS  bench        14 of 14 items passed, 91 s
   FAIL  crossings    10 of 11 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  placement    3 of 3 items passed, 155 s
   PASS  antenna      1 of 1 items passed, 211 s
   FAIL  grid         7 of 11 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   19 of 19 items passed, 286 s
   PASS  slack        42 of 42 items passed, 297 s
   PASS  corners      12 of 12 items passed, 298 s
   PASS  macros       7 of 7 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 413 s
   PASS  sdc          22 of 22 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 413 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  power        5 of 5 items passed, 762 s
   ERROR ir           0 of 2 items passed, 763 s
   PASS  routing      6 of 6 items passed, 829 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  gatesim      18 of 18 items passed, 952 s
   OPEN  mutants      1 of 2 items passed, 1757 s
   PASS  lvs          23 of 23 items passed, 1772 s
   FAIL  drc          3 of 9 items passed, 3630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Timing, electrical rules, clocks, constraints, equivalence with the
synthesized netlist and the RTL, gate simulation of every bench run, LVS
with pads and seal ring, antennas, routing and coverage passed. The main
figures were these.

=============================  ==============
Figure                         Value
=============================  ==============
Setup slack (worst, all)       +0.694 ns
Hold slack (worst, all)        +0.014 ns
Power at the workload          71.1 mW
Synthesized cells              44,915
Cell area                      1.154 mm2
Core area                      4.372 mm2
Die area                       8.37 mm2
Wire length                    4.28 m
Sustained sample rate          30.0 Msps
=============================  ==============

The failures and their causes:

- structure: 14 test inputs of copies of the ``adc_clk`` and ``ring_clk``
  test clock muxes were open. The tree builder had copied the muxes while
  their test inputs were taken off ``clk``, and only the originals were
  joined again. The tree builder now makes no copies of gates. The next
  layout with that change had one gcell over capacity at global route, which
  a Metal2 cut of 0.50 in place of 0.55 removed.
- crossings: the synchronizers of ``ring_load`` and of the ring stage's
  holding flag, added in the RTL revision, had no entry. The entry is in
  the configuration now.
- grid and ir: no supply sources were given, so no net could be fed and no
  drop was computed. ``flow/power_sources.py`` now gives one feed point at
  each core supply pad. IOVDD and IOVSS run only inside the pad ring.
- drc: every marker is on fill. Metal2 to Metal5 fill shapes narrower than
  1 um (rule M*Fil.a1, about 1.7 million markers) come from the metal fill
  between the routes, and 273 Activ and 272 GatPoly fill shapes lie too
  close to Activ at the south-west corner inside the seal ring. No marker
  lies on the cells, pads, SRAMs or routing.
- mutants: 12 of 20 control mutants were caught, against 14 needed; the
  bench of commit ``6c41088`` catches 13 (its own run of the mutant check).
- record: ``runs/signoff.csv`` did not exist yet.

Each open item stands in ``signoff/pending`` with its figure.
