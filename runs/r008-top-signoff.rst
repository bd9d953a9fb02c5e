r008: the top's first whole sign-off run
========================================

``signoff run signoff/rmi_top.toml`` on the layout of r006 (commit 4494dff), with both partitions signed off (r007),
ran every check::

   SIGNOFF FAIL rmi_top (not signed off): 27 passed; failed: levels; open: electrical, record

``levels`` failed only because a pending row still claimed it: ``nothing fails under the pending row rmi_top:levels``.
The row is removed, since both partitions' verdicts are PASS on this GDS. ``electrical`` stays open on the ``scan_en``
net (224 pins over 120 ps at SS, worst 220.6 ps), and ``record`` waits for a ``--record`` run after that fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst corner (partitions by their views)
     - +205.0 ps
   * - Hold slack, worst corner
     - +11.1 ps
   * - Clock-pin slew at TT (the top's own registers)
     - 37.1 ps
   * - Static IR drop (limit 1.5%)
     - 1.35%, 1.70% with the slice's 0.36% (limit 3%)
   * - Power on the workload, all levels
     - 96.7 mW
   * - DRC beyond stock markers, router violations
     - 0, 0
   * - Cells, all levels as sign-off counts them
     - 120,450
   * - Top cell area, partitions and SRAMs
     - 2,248 um2, 66,863 um2

Passed: lock, design, bench, size, structure, equiv, crossings, rtl, parasitics, slack, corners, coverage, placement,
grid, gatesim, macros, constrained, clocks, routing, exceptions, sdc, power, mutants, ir, lvs, drc, goals. The
project's target check now passes too (``make check-targets``), with the summed IR drop of 1.70%.
