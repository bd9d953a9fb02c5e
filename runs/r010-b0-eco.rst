r010: the B0 ECO, signed off at every level
===========================================

B0 raises hold uncertainty from 5 to 10 ps and lowers the maximum transition from 120 to 90 ps. ``eco/b0.tcl`` ran on
each routed A0 database of commit 85abc07 (``make eco``), partitions first, and each B0 level was then signed off with
its own configuration (``signoff run signoff/NAME_b0.toml --record``) at commit b9350e5.

First try
---------

The first version of the change repaired only with the router's repair on extracted wires. Its slice met hold and
setup but failed ``electrical`` in a run of a few checks (``--only``)::

   fail slew/func/SS: 2 pins over; worst g_bank[3].u_bank.u_gate.icg/SE 0.09337 ns (at most 0.09),
        g_bank[1].u_bank.u_gate.icg/SE 0.09133 ns (at most 0.09)

``test_mode`` reaches the clock gates' SE pins under case analysis, so no repair saw its slew. The change now repairs
the design rules first with the case analysis lifted, with 10% of the limit in hand, and routes the few changed nets
(51.6 ps at that pin after). It also repairs hold to 5 ps above the B0 uncertainty in place of 2 ps, since flat timing
reads a partition's hold a few ps worse than the partition alone (A0: slice +6.9 ps alone, flat top +6.7 ps).

Results
-------

::

   SIGNOFF PASS rmi_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmi_frontend_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmi_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Each run passed ``frozen`` (ports, logic, clock tree, pins, pin order and outline against A0's layout), ``equiv``
against A0's routed netlist and the goal of at most 2% moved cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - rmi_slice B0
     - rmi_frontend B0
     - rmi_top B0
   * - Setup slack, SS func (A0)
     - +75.5 ps (+76.2)
     - +9.5 ps (+13.9)
     - +208.6 ps (+208.6)
   * - Hold slack at 10 ps uncertainty, worst corner (A0 at 5 ps)
     - +6.0 ps (+6.9)
     - +5.0 ps (+6.8)
     - +6.3 ps (+11.3)
   * - Cells added, resized, moved
     - 618, 107, 0
     - 856, 279, 110
     - 3, 3, 0
   * - Moved, share of A0's placed cells (limit 2%)
     - 0%
     - 0.19%
     - 0%
   * - Hold buffers, share of cell area (limit 10%, project check)
     - 8.13%
     - 6.43%
     - 6.11%
   * - Clock-pin slew at TT
     - 40.1 ps
     - 31.4 ps
     - 31.3 ps
   * - Static IR drop
     - 0.36%
     - 0.22%
     - 1.37%
   * - Nets rerouted
     - 1,385
     - 2,426
     - 14

The front end's 110 moved cells are the neighbours of buffers that the design-rule repair placed on 48 nets over
81 ps. The top needed almost nothing: before the change its hold at 10 ps of uncertainty read +7.2 ps on the router's
extraction, above the 5 ps margin, so only the test controls' repair ran (3 buffers on 3 nets).

Project checks on B0
--------------------

``make checks-b0`` passed (29 minutes): scan shift through 4, 4 and 24 chains of the B0 netlists, clock-tree slew
against 60 ps at TT and the B0 limit of 90 ps at SS and FF, skew across the hierarchy (41.7 ps at SS, 23.0 ps at FF),
and the targets::

   ok   rmi_slice: hold buffers 8.13% of cell area (3837 cells), B0, limit 10%
   ok   rmi_frontend: hold buffers 6.43% of cell area (6232 cells), B0, limit 10%
   ok   rmi_top: hold buffers 6.11% of cell area (1736 cells), B0, limit 10%
   ok   design: 184675 cells (4 x 26210 + 1 x 58968 + 1 x 20867), 166% of the estimate of 111000
   ok   IR drop 1.72% (rmi_top 1.37% + rmi_slice 0.36%), limit 3%

The first try of this run's flat timing was cut short and its leftover processes wrote into the same logs, so the
flat timing and the front end's clock slew were run again on their own with ``REVISION=B0``:

.. list-table:: Flat timing of the B0 top with every partition's B0 netlist
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold (10 ps uncertainty)
   * - SS func
     - +48.8 ps
     - +18.8 ps
   * - SS shift
     - +201.6 ps
     - +18.8 ps
   * - FF func
     - +358.3 ps
     - +6.2 ps
   * - FF shift
     - +536.5 ps
     - +6.6 ps

On sign-off's extraction the front end's worst tree pin reads 58.6 ps at TT (``clkbuf_leaf_4__07347_/A``) and
63.9 ps at SS. That passes the 60 ps bar but misses the 55 ps that the tree is built to. B0 does not touch the tree,
so A0's tree reads the same: the 47.3 ps of the A0 check (r009) came from the layout tool's extraction, which reads
this pin about 11 ps lower. At FF every level is timed on the layout tool's extraction, since sign-off keeps no FF
parasitics of its own for the partitions (the logs say so).
