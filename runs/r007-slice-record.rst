r007: the slice signed off
==========================

``signoff run signoff/rmi_slice.toml --record`` on the layout of r005 (commit 4494dff) passed every check and wrote the
slice's main figures to ``runs/signoff.csv``::

   SIGNOFF PASS rmi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst corner)
     - +76.2 ps
   * - Hold slack (worst corner)
     - +6.9 ps
   * - Clock-pin slew at TT
     - 40.1 ps
   * - Static IR drop
     - 0.36%
   * - Power on the workload
     - 18.9 mW
   * - Mutants caught (all, control)
     - 30/30, 17/20
   * - Lines and branches covered
     - 100%, 100%
   * - Die
     - 136.6 x 92.3 um

The rtl check rests 5 of its 15,813 compare points (``sat_count``) on 20,000 random cycles rather than a proof, as
its note says. The SRAM is a black box with a typical-only view, so its timing and power are estimates.
