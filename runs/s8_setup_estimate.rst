.. ---------------------------------------------------------------------------
.. s8_setup_estimate.rst : whole sign-off run S8
.. ---------------------------------------------------------------------------

S8 Whole sign-off with the pad feeds fixed
==========================================

S8 is one ``make signoff`` from a clean checkout of commit ``a10864a``, with
the pad feeds of S6 moved clear of their own net's stripes and the
congestion reports of S7 read only when written. It took 92 minutes. The
verdict was SIGNOFF FAIL on the figure record alone. DRC passed with 0
markers, and every own check passed, the views included.

The group lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  corners      12 of 12 items passed, 224 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  crossings    13 of 13 items passed, 247 s
    PASS  grid         11 of 11 items passed, 264 s
    PASS  bench        17 of 17 items passed, 297 s
    PASS  placement    3 of 3 items passed, 297 s
    PASS  macros       7 of 7 items passed, 388 s
    PASS  constrained  19 of 19 items passed, 447 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 464 s
    PASS  sdc          22 of 22 items passed, 488 s
    PASS  coverage     3 of 3 items passed, 590 s
    PASS  routing      6 of 6 items passed, 611 s
    PASS  power        5 of 5 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1388 s
    PASS  gatesim      24 of 24 items passed, 1829 s
    PASS  rtl          6 of 6 items passed, 1858 s
    PASS  lvs          23 of 23 items passed, 2103 s
    PASS  mutants      2 of 2 items passed, 2363 s
    PASS  drc          3 of 3 items passed, 4217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL sqm_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The failing items::

    FAIL  record       14 of 16 items passed, 0 s
          fail excepted_endpoints: 23652, recorded as 23640 (within 0.02)
          fail setup_slack_ns: 0.37576, recorded as 0.62441 (within 0.167)

1 Cause and fix
---------------

The worst setup path at the slow corner ran from lane 1's ``gather_valid``
across the core to the readout's ``gather_word[8]``, at +0.376 ns, where the
flow's own report had +0.742 ns. Its small gates (``a22oi_1`` into 124 fF,
``nand4_1`` into 73 fF) drive long wires. Sign-off extracts nominal RC and
takes 1.12 times the capacitance at the slow corner, while the flow's wire
estimates took the nominal values at both corners, so the flow saw such
nets too fast and repaired setup only below 0 ns.

Commit ``3e478fd`` gives each flow corner sign-off's capacitance scaling
(1.12 slow, 0.88 fast), repairs setup to 0.75 ns in hand after the tree and
at global route, and lets hold repair keep that setup. The sign-off slack
check on a build of that commit gave setup +0.728 ns (lane 0's SRAM read),
hold +0.104 ns in func and +0.069 ns in shift, with 54.7% routed
utilization. The layout differs, so its figures were recorded by the
record option (run S8C) before the next whole run. The excepted endpoints
moved by 12 with the placement of the scan delay cell and hold buffers.

2 Figures
---------

The table compares S8 with S6.

===============================  ===============  ===============
Figure                           S6               S8
===============================  ===============  ===============
DRC markers                      1                0
Setup slack, worst               +0.624 ns        +0.376 ns
Hold slack, worst                +0.095 ns        +0.107 ns
Routed utilization (logic)       53.9%            54.0%
Power at the workload            71.2 mW          71.6 mW
===============================  ===============  ===============
