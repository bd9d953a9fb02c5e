r005: partitions routed and signed off
======================================

Both partitions were taken through clock tree, routing, fill and GDS with the flow of commit 4494dff and run through
the whole sign-off command.

Hold at the ports
-----------------

Every partition input carries ``set_input_delay -min 0`` against the register nearest the mean clock arrival, so
each input register needs its hold time, the 5 ps uncertainty and the 5% derates over about 200 ps of tree, which is
about 32 ps of padding at SS. Four clock-tree variants were tried on the slice's placed database (no pad at the
root, a pad to the 210 ps insertion target, input-port leaves moved one stage up, and the same with larger leaf
buffers). Moving the leaves did not clock the port registers earlier, because the moved leaves hang on long upper
nets.

.. list-table::
   :header-rows: 1

   * - Tree variant (slice)
     - Hold buffers
   * - no pad at the root
     - 3,084
   * - pad to 210 ps
     - 3,447
   * - input-port leaves one stage up
     - 2,746
   * - kept: plain tree, a buffer on every input port, pad to 210 ps
     - 2,661

The SRAMs are clocked from the free-running tree behind a BUFx12f of their own, fed at the stage nearest 15 ps ahead
of the registers that drive their pins. Tree stages are 30 to 45 ps apart, so the lead lands between 0 and 80 ps.

Utilization
-----------

The outline was first sized with an allowance of 18% over the scan netlist's area. The routed partitions then read
54.8% (slice) and 52.6% (front end) by the specification's definition, over their targets, because the clock tree and
the hold buffers added about 7% of cell area. The allowance is now 28% and 26%.

.. list-table::
   :header-rows: 1

   * - Level
     - Allowance
     - Placed
     - Routed
     - Target
     - Die (um)
   * - rmi_slice
     - 0.18 / 0.28
     - 50.7% / 47%
     - 54.8% / 51.0%
     - 52%
     - 136.6 x 92.3
   * - rmi_frontend
     - 0.18 / 0.26
     - 48.7% / 45.4%
     - 52.6% / 49.5%
     - 50%
     - 337.9 x 48.6

Sign-off
--------

The front end's first whole run failed ``structure`` on four unread command-argument bits, which the interface
ignores and which are now listed under ``[[allow]]``. The last runs of both partitions passed every check but
``record``, which needs a first ``--record`` run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rmi_slice
     - rmi_frontend
   * - Setup SS / TT / FF, func (ps)
     - +76.2 / +129.5 / +157.6
     - +23.3 / +93.3 / +122.9
   * - Hold SS / TT / FF (ps)
     - +21.2 / +12.9 / +6.9
     - +9.6 / +6.2 / +0.35
   * - Clock-pin slew at TT (ps, limit 60)
     - 40.1
     - 43.4
   * - Clock latency, skew, port skew (ps)
     - 195, 30, 13.7
     - 207, 33, 23.2
   * - Router violations, DRC beyond stock markers
     - 0, 0
     - 0, 0
   * - Static IR drop (limit 1.5%)
     - 0.36%
     - 0.30%
   * - Power on the workload
     - 18.9 mW
     - 15.2 mW
   * - Placed cells, cell area
     - 25,592, 4,007 um2 (SRAMs 3,900 um2)
     - 58,164, 7,862 um2
   * - Mutants caught (all, control)
     - 29/30, 17/20
     - 29/30, 18/20

The front end's hold at FF is left with 0.35 ps on input ports whose registers stand behind the port clock gate. That
branch arrives about 30 ps after the mean at FF, though not at SS, where the tree was balanced. About 2,700 hold
buffers (7% of cell area) stand in the slice and 4,400 in the front end, nearly all on input ports. B0 raises the hold
uncertainty by 5 ps on the same ports, which will add to them against the 10% limit.
