r014: C0's first sign-off, in place
===================================

The C0 layouts of commit fb6524b (``make layout-c0`` in ``build/c0``, r013's last trial) were signed off in place,
one level after another with ``signoff run -j 8 --record signoff/NAME_c0.toml``, and ``make checks-c0`` ran beside
them on the flow's own extraction. It was not a clean checkout and not under ``--release``; the record check wrote
C0's first rows to ``runs/signoff.csv``.

Verdicts
--------

::

   SIGNOFF PASS rmi_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rmi_frontend_c0 (not signed off): 26 passed; failed: electrical
   SIGNOFF FAIL rmi_top_c0 (not signed off): 19 passed; failed: equiv, rtl, structure, crossings, power, ir,
                parasitics, electrical, exceptions, levels

The slice signs off. In the front end, 15 pins read over the 90 ps limit on sign-off's extraction, although the
global routes read them under it::

   _36697_/A             0.090000    0.110214   -0.020214 (VIOLATED)
   load_slew72722/A      0.090000    0.102659   -0.012659 (VIOLATED)
   port_data[490]$_DFF_P_/D 0.090000 0.096867   -0.006867 (VIOLATED)

A trial with 25% of the limit kept in hand on the global routes, in place of 10%, left 14 pins over (worst
106.1 ps at ``hold87688/A``) and took the front end's hold to +0.9 ps, so it was dropped. These nets need a repair
round on the extracted layout, as B0's change makes; C0 has none yet.

At the top most failures have one cause. The gates that hold the scan outputs low drove nets named
``scan_out[0]_gated``, which readers took for bits of the port bus: structure reported 20 loops and 20 nets with
fighting drivers on ``scan_out``, equivalence and the RTL check loops through ``scan_out``, and parasitics 49 nets
without parasitics. The gates and their nets are now named ``scan_out_gate_N`` and ``scan_out_gated_N``, and the
chain's own net, which kept the port's name in the layout and so still met the port, is ``scan_out_chain_N``. In mode func
the gated outputs are constant, so A0's ``set_max_delay`` to them matched no path (exceptions); C0's constraints
now lift it in func. The crossing entry for ``rst_n`` named the partitions' reset registers, which C0's synthesis
loads from ``core_rst_n``, so it now names ``core_rst_n`` alone. Power and IR drop stopped on the same names
(``instance scan_out\[0\]_gate:Y not found``), and ``levels`` fails with the front end. 23 pins read over 90 ps at SS (worst 105.4 ps at
``load_slew59143/A``), as in the front end. The top was rebuilt with the fixes (``build/c0top2``, the partitions'
layouts byte for byte as above) and run with ``--only structure,parasitics,exceptions,crossings,power,equiv``:
structure, equivalence, crossings, parasitics and power pass, and power reads 97.13 mW for the whole design
(B0 97.67 mW). Exceptions still failed there, because sign-off keeps the bound on the scan outputs that C0's
constraints lifted at run time, so C0's top constraints are now a file of their own without that bound; with it,
``--only sdc,exceptions,constrained`` passes on the rebuilt top. No whole run of the rebuilt top was made.

Figures
-------

Sign-off's figures in mode func, SS / TT / FF, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power at TT (mW)
     - IR drop
     - Placed cells
   * - rmi_slice_c0
     - +61.2 / +119.4 / +148.7
     - +10.0 / +10.7 / +5.9
     - 18.87 (B0 18.97)
     - 0.31%
     - 24,197
   * - rmi_frontend_c0
     - +22.7 / +86.2 / +120.2
     - +20.7 / +13.5 / +4.8
     - 15.91 (B0 15.92)
     - 0.26%
     - 57,416
   * - rmi_top_c0
     - +98.1 / +211.3 / +273.3
     - +24.4 / +12.6 / +7.0
     - 97.13, whole design (B0 97.67), on the rebuilt top
     - not measured
     - 15,114

The project's checks on C0 all passed (``make checks-c0``): scan shift through 4, 4 and 24 chains, clock slew at
every corner and mode (worst 70.6 ps at SS and 58.9 ps at TT in the slice), the clock across the hierarchy, flat
timing, the four-state runs on the routed netlists (``xprop`` and the three random-start reset runs, each
``BENCH PASS``) and the top's outline and pins against A0's. Flat timing of the hierarchy:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func
     - Hold func
     - Setup shift
     - Hold shift
   * - SS
     - +11.3
     - +16.9
     - +245.6
     - +23.7
   * - FF
     - +264.2
     - +4.8
     - +549.1
     - +7.1

At SS the partitions' registers arrive 10 to 13 ps after the top's (slices 436.1 to 439.4 ps, front end 439.8 ps,
top 426.5 ps), where the feeds were aimed within 4 ps on the estimates of the tree step.

``check-flat-timing-budget-bad`` laid the front end out again with the ``opd_data`` minimum raised by 150 ps and
timed the hierarchy at FF: hold -54.3 ps at 283 endpoints, from ``opd_data[103]`` to ``port_data[103]``. A slice with
every ``lane_data`` minimum raised by 150 ps met hold (+2.8 ps), which shows how much the slice's inputs keep: the
15 ps of the budgets and the 8 ps of the slice's hold margin are both spent on paths that the top already holds.

C0's targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - B0
     - C0
     - Met
   * - Hold buffers, share of cell area, at most 3%
     - 8.13%, 5.93%, 3.18%
     - 3.56%, 3.59%, 0.31%
     - top only
   * - Inverters on flip-flop outputs, at most 0.25 a flip-flop
     - 0.49, 0.50, 0.96
     - 0.13, 0.12, 0.14
     - yes
   * - Repair buffers, at most 24,000
     - 36,868
     - 31,691
     - no
   * - Placed cells, at most 150,000
     - 183,748
     - 169,318
     - no
   * - Power at TT, at most 92.8 mW
     - 97.67 mW
     - 97.13 mW, on the rebuilt top
     - no
   * - Setup at SS, at least +20 ps at every level and flat
     - +75.5, +8.9, +142.3, flat +16.8
     - +61.2, +22.7, +98.1, flat +11.3
     - no (flat)

What failed or was left out
---------------------------

- The front end's and the top's slew on extracted wires, and the top's scan-output naming, as above.
- The rebuilt top had only the partial run above, and its constraints changed after it.
- The repair buffers and placed cells stay over C0's targets. The slice's repair grew from 2,400 to 3,578 when its
  flip-flops went back to their synthesized sizes for power (r013).
- The hold buffers of the slice and the front end stay over 3%; the budget check above shows that the margins, not
  the budgets' method, keep them.
