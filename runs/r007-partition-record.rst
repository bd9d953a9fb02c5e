r007: both partitions signed off
================================

``signoff run signoff/NAME.toml --record`` on the layouts of r005 (commit 4494dff) passed every check at both
partitions and wrote their main figures to ``runs/signoff.csv``::

   SIGNOFF PASS rmi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rmi_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rmi_slice
     - rmi_frontend
   * - Setup slack (worst corner)
     - +76.2 ps
     - +23.3 ps
   * - Hold slack (worst corner)
     - +6.9 ps
     - +0.35 ps
   * - Clock-pin slew at TT
     - 40.1 ps
     - 43.4 ps
   * - Static IR drop
     - 0.36%
     - 0.30%
   * - Power on the workload
     - 18.9 mW
     - 15.2 mW
   * - Mutants caught (all, control)
     - 30/30, 17/20
     - 29/30, 18/20
   * - Die
     - 136.6 x 92.3 um
     - 337.9 x 48.6 um

The slice's rtl check rests 5 of its 15,813 compare points (``sat_count``) on 20,000 random cycles rather than a proof, as
its note says. The SRAM is a black box with a typical-only view, so its timing and power are estimates.
