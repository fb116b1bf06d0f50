.. ---------------------------------------------------------------------------
.. s4_hold_margin.rst : whole run S4 with a larger hold margin, stopped
.. ---------------------------------------------------------------------------

S4 Larger hold margin, stopped at the layout check
==================================================

S3 kept +0.064 ns of hold at the fast corner, on the readout's paths from
``clk`` into ``clk_rd`` (``u_core.u_readout.entries`` to
``u_core.u_readout_tx.rd_data``), where S2 had kept +0.101 ns. The flow
repairs hold at global route to 0.10 ns in hand, and detailed routing took
about 0.035 ns of it on these paths. For S4 the hold margin of the flow was
raised to 0.15 ns, and the metal fill was moved to the 5 nm grid.

S4 was one ``make signoff`` from a clean checkout of commit ``95f7c69``. It
was stopped after the project's own checks, before the sign-off command had
finished, because the layout check of the routed DEF failed::

    FAIL  utilization of the free area       55.3% (1155903 of 2089062 um2),
          target 52 +/- 3, logic cells only (fill, decap, tap, antenna and
          spare cells aside; 56.4% with spares)

The same layout gave these figures in sign-off runs of single groups
(slack, power and record):

==========================  ===============  ===============
Figure                      S3 (margin 0.10) S4 (margin 0.15)
==========================  ===============  ===============
Hold slack, worst           +0.064 ns        +0.128 ns
Setup slack, worst          +0.683 ns        +0.702 ns
Cell area                   1,159,423 um2    1,179,120 um2
Routed utilization          54.4%            55.3%
Power at the workload       71.3 mW          71.5 mW
==========================  ===============  ===============

The larger margin added about 20,000 um2 of hold buffers over the whole
chip for a handful of paths. A second attempt raised the hold uncertainty
of ``clk_rd`` alone during the repair at global route; the repair then
placed exactly the same buffers, so the uncertainty did not reach it, and
the attempt was dropped. The margin went back to 0.10 ns, which gives the
routed layout of S3 again (same DEF hash), and S5 runs on it with the fill
on the grid. Hold stays +0.064 ns, below S2's +0.101 ns and above zero.
