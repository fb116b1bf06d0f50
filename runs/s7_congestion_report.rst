.. ---------------------------------------------------------------------------
.. s7_congestion_report.rst : whole run S7, stopped in the placement stage
.. ---------------------------------------------------------------------------

S7 Whole run stopped at placement
=================================

S7 was one ``make signoff`` from a clean checkout of commit ``e5e1e08``, the
pad-feed fix of S6 with the figures of S6 recorded. It stopped after four
minutes in the placement stage, before any check of the sign-off command::

    Error: place.tcl, 116 couldn't open "/work/sqm_s7/build/flow/reports/place_congestion.rpt": no such file or directory
    5_place: failed, see build/flow/logs/5_place.log

1 Cause and fix
---------------

The router writes its congestion report only when it stores congestion
markers. With the pad feeds moved, the placement had none, so no report
was written. The flow builds that tried the pad-feed change ran in a build
folder that still held the report of an earlier run and read that one. The
stage would equally have read a stale report with markers in it.

Commit ``a10864a`` deletes the report before each global route of the
placement and global-route stages. A missing report then counts as no
congestion only where the block holds no global-route marker, and the
stage fails otherwise. From an empty build folder the flow routed in 89
seconds, with 0 overflow at placement and global route and 0 router
violations.

2 Not checked
-------------

Nothing of the sign-off command ran in S7. The next whole run is S8.
