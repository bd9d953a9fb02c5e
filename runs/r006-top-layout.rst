r006: top routed, first sign-off attempt and the project's own checks
=====================================================================

The top was placed, given its clock tree, routed and streamed to GDS with the partitions' routed views
(``make final-rmi_top``, eight iterations, flow of commit 4494dff).

Cause and fix
-------------

The first layouts had two M7 shorts over the front end (``res_data[58]`` and ``opd_data[392]`` against buffer nets),
which stopped extraction, a tree with 223 ps of skew whose trunk the tree builder had moved to the head of the column,
and hold of -14.3 ps at FF on ``opd_data`` into the front end::

   [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.
   CTS-0901 Latency 239.9 - 463.4 ps, skew 223.4 ps

The front end stood flush with the north edge, so the buffers and hold padding of the north pass-through nets could
stand only south of it and each net crossed it twice. A strip of rows 3.24 um high now lies north of the front end.
The trunk's buffers are fixed along the band. The tree builder balances a partition's clock pin against the earliest
register in its view, not the mean, so each partition pin gets a buffer of its own, fed at the tree stage that gives
its pins the best hold, judged on global routes. The front end repairs its pass-through ports with more hold in hand,
and the top repairs in mode shift too.

Sign-off
--------

A whole run of the last layout passed lock, design, bench, size, structure, equiv, placement, coverage, rtl,
parasitics, slack, corners, grid and gatesim, and was stopped before drc, lvs, routing, power and ir had run. Timing at
the top, with the partitions as their views: setup +299.7 ps (SS), hold +11.1 ps (FF). It failed two checks::

   fail slew/func/SS: 224 pins over; worst u_status_cdc.snapshot[63]$_DFFE_PP_/SE 0.2206 ns (at most 0.12)
   fail unlisted/func: 290 crossings with no [[crossing]] entry

The crossings are now listed with their schemes, and ``--only crossings`` passes (8 of 8 items). The slew misses are
all on ``scan_en``, which case analysis holds in both modes during the top's design-rule repair, so that net was never
buffered. They stay open.

Project checks
--------------

``make checks`` on the routed layouts of all three levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain
     - pass: 4, 4 and 24 chains, every bit, the top simulated flat with both partitions' netlists
   * - Clock-tree slew at every tree pin
     - slice pass (52.8 ps TT, 63.7 ps SS); front end 70.3 ps at TT on a tree buffer input, over 60 ps; top 109.9 ps at
       TT and 113.6 ps at SS on ``u_slice3_clock_buffer/A``, over 60 ps and over the 80 ps and 90 ps build targets
   * - Skew between communicating registers across the hierarchy
     - pass: 35.2 ps at SS (bar 50), 26.5 ps at FF (bar 30)

Not run to the end: drc, lvs, routing, power and ir of the top, and therefore its IR drop and the summed IR drop.
