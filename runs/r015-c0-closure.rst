r015: C0 closed in place: repair on the extraction, hold margins, the slice's clock
===================================================================================

This run takes up r014's open items of C0. Each change was tried in a scratch folder and judged on the flow's final
reports, which time the routed layout on sign-off's extraction engine and rules, and where it decided something on
``signoff run --only``. The layouts were then built with ``make layout-c0`` in ``build/c0`` and signed off in place,
one level after another with ``signoff run --record signoff/NAME_c0.toml``: the slice at commit 71323cf, the front end
at commit 96500ce, and the top on those two. The front end's last change (commit 48e3e3c) was signed off only with
``--only slack,electrical`` here; the release run (r016) signs off every level at one commit. Not a clean checkout
and not under ``--release``.

Verdicts
--------

::

   SIGNOFF PASS rmi_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmi_frontend_c0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmi_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures in mode func, SS / TT / FF, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power at TT (mW)
     - IR drop (VDD / VSS)
   * - rmi_slice_c0
     - +93.9 / +139.7 / +163.3
     - +8.6 / +7.0 / +2.6
     - 18.89
     - 0.31% / 0.28%
   * - rmi_frontend_c0, commit 96500ce
     - +18.8 / +84.2 / +116.1
     - +11.5 / +7.1 / +2.3
     - 15.98
     - 0.25% / 0.27%
   * - rmi_frontend_c0, commit 48e3e3c (``--only slack,electrical``)
     - +26.7 at SS
     - +2.4 at FF
     - not run
     - not run
   * - rmi_top_c0
     - +71.0 / +190.4 / +255.6
     - +16.0 / +8.3 / +3.2
     - 97.43, the whole design
     - 1.29% / 1.41%

The slice's worst setup path at SS is now ``scan_in[1]`` to a scan input (+93.9 ps); in r014 it was ``slice_id`` to
``slice_id_q`` through two hold buffers (+61.2 ps). The front end's worst at commit 96500ce was ``scan_in[0]`` to
``st_start``'s scan input: the flow read it at +24.4 ps, since it counts the port budgets from a mean clock arrival
of 217.4 ps at SS, where sign-off counts them from 223.0 ps. Setup repair on the extraction to 30 ps (the front end's
``extracted_setup_margin``) took it to +26.7 ps at sign-off.

Flat timing of the hierarchy (``check-flat-timing``, in place on the layouts of commit 71323cf with the front end
of 96500ce): SS func setup +24.0 ps and hold +12.9 ps, SS shift setup +256.3 ps and hold +15.9 ps. The FF runs and
the four-state runs did not finish here: the checks were stopped together with a layout run. The release run (r016)
runs every check on each revision.

Trials
------

Each trial ran in a scratch folder from the layouts of commit 431d8a4 (r014's fixes) and was judged on the flow's
final reports, which time the routed layout on sign-off's extraction engine and rules, and, where it decided
something, on sign-off run with ``--only``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Reading
   * - One repair on the extraction
     - The finishing step extracts the routed layout, repairs design rules with 10% of the 90 ps limit in hand, and
       routes again (front end and top).
     - Front end: 52 pins repaired, 2 left over the limit, worst 112.6 ps at ``load_slew72942/A``, whose driver was
       a buffer of the repair with 78.3 um of wire to a load 28 um away. Top: 83 repaired, 7 left, worst 137.8 ps at
       ``_06690_/B2``, a net that the new routes led from 69 to 137 ps (15.2 to 18.2 fF of wire, through M2 to M7).
   * - Repeated rounds
     - Two and then four rounds, each on the last round's routes.
     - Front end 40, 11, 2 and 2 repairs, and one pin at 94.5 ps at the end: the net ``net86099`` from
       ``load_slew94390`` to ``load_slew94400``, 11 um apart, kept 76.6 um of wire, which still ran to the place of
       the load that it had before a round split it (x = 173.7 um). The router keeps a split net's old wire on the
       driver's side.
   * - Wires taken up
     - Before each round's routes, the wires of every net on an added, resized or moved cell are taken up.
     - Front end 40, 10, 1, 1 and then none: clean. Top with four rounds 94, 21, 6, 2 and six pins over at the end
       (148.7 ps), from a net of three pins that the fourth round's routes led through M2 to M7 in a crowded channel.
   * - Rounds until nothing is left
     - The rounds go on until one finds nothing to repair, at most eight.
     - Front end: four rounds and a fifth with nothing to do; the layout is byte for byte the one above. Top: 94, 21,
       6, 2, 4 and 2, and a seventh with nothing. A scratch variant that took up only the wires of nets on added
       cells went 94, 6 and 2 and stopped at the fourth round; it was not taken, since the front end's sign-off had
       run on the rule above.
   * - Hold margins
     - Slice 4 ps and front end 5 ps before routing, in place of 8 and 10 ps, and 2 ps on the extraction in the
       rounds.
     - Hold buffers by name: slice 1,616 to 1,144, front end 3,947 to 3,080. Of the slice's r014 hold buffers, 947
       followed a flip-flop directly, 267 logic and 402 a port or its buffer; of the front end's, 2,262, 876 and 809.
       By class, 2.63% and 2.84% of cell area, against 3.56% and 3.59%. Sign-off's hold at FF: +2.0 ps and +2.3 ps.
   * - Clock gates for the partitions' enable registers
     - Synthesis gates every enable register set of 8 bits or more in the partitions (the front end's 3,091
       enable flip-flops drew 4.03 mW of its 15.91 mW in r014, most of them in the queues).
     - The slice gets none (its 1,024 enable bits come in smaller sets). The front end gets 432 gates for 3,310 bits,
       falls from 40,579 to 37,750 cells and is proved equal to the RTL in both steps, but laid out it draws
       18.60 mW against 15.98 mW without gates, with 1,075 clock buffers against 445, 4,039 hold buffers (3.49%),
       801 at the top, setup +7.6 ps and hold -9.1 ps at FF (44 endpoints, ``opd_data[13]`` to ``port_data[13]``).
       Not taken.
   * - Clock slew of the slice
     - The slice's tree aimed at 65 ps at SS in place of 80 ps.
     - With the hold changes the slice's routes changed, and the gated branch ``clknet_0__04073_``, one buffer
       driving eight others across 107 um, read 75.6 ps at SS and 64.2 ps at TT, over the 60 ps bar at TT
       (r014: 70.6 and 58.9 ps). At 65 ps the slice's worst reads 65.4 ps at SS and 51.6 ps at TT.

Cells by class
--------------

``make cell-classes`` on the layouts of commit 71323cf (the front end of 96500ce), taps, fillers and decaps left out.
r014's figures in brackets.

.. list-table::
   :header-rows: 1

   * - Class
     - rmi_slice
     - rmi_frontend
     - rmi_top
   * - Hold buffers
     - 1,363 (2,127)
     - 3,101 (4,098)
     - 551 (98)
   * - Share of cell area
     - 2.34% (3.56%)
     - 2.84% (3.59%)
     - 1.92% (0.31%)
   * - Inverters on flip-flop outputs
     - 658 (654)
     - 905 (910)
     - 286 (287)
   * - Design-rule and timing repair buffers
     - 3,579 (3,578)
     - 11,605 (9,302)
     - 8,308 (8,077)
   * - Clock tree
     - 200 (137)
     - 445 (445)
     - 156 (112)
   * - Routed standard cells
     - 23,688 (24,197)
     - 58,834 (57,416)
     - 15,602 (15,114)

The top's hold buffers grew from 98 to 551 with the slice's new tree, whose insertion the top's feeds aim at; they
stay under 3%. The front end's repair buffers grew by 2,303: at global route, its shift-mode setup repair inserted
2,597 buffers (r014: 58) and ended at +23.1 ps against the 10 ps it aims at. The cause was not traced.

C0's targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - B0
     - C0, r014
     - C0, this run
     - Met
   * - Hold buffers, at most 3% of cell area at every level
     - 8.13%, 5.93%, 3.18%
     - 3.56%, 3.59%, 0.31%
     - 2.34%, 2.84%, 1.92%
     - yes
   * - Inverters on flip-flop outputs, at most 0.25 a flip-flop
     - 0.49, 0.50, 0.96
     - 0.13, 0.12, 0.14
     - 0.13, 0.12, 0.14
     - yes
   * - Repair buffers in the design, at most 24,000
     - 36,868
     - 31,691
     - 34,229
     - no
   * - Placed cells in the design, at most 150,000
     - 183,748
     - 169,318
     - 169,188
     - no
   * - Power at TT, at most 92.8 mW
     - 97.67 mW
     - 97.13 mW
     - 97.43 mW
     - no
   * - Setup at SS, at least +20 ps at every level and flat
     - +75.5, +8.9, +142.3, flat +16.8
     - +61.2, +22.7, +98.1, flat +11.3
     - +93.9, +26.7 (trial), +71.0, flat +24.0
     - at every level and flat, in place

What failed or was left out
---------------------------

- Repair buffers, placed cells and power stay over C0's targets. The attempts: the placer's repairs left out,
  flip-flops sized to their loads, and crosstalk buffering off (r013); register polarities, budgets from the top and
  the front end's feed (r013, r014); smaller hold margins (this run, 1,000 fewer hold buffers); and clock gates for
  the partitions' enable registers, which raised the front end's power by 2.6 mW (this run). The flip-flops' own
  power and the SRAMs' 48.4 mW carry most of the design's power.
- The front end's 2,597 extra repair buffers of shift-mode setup repair at global route are not explained.
- The front end's last change was signed off with ``--only`` here; the top's in-place sign-off used the front end of
  96500ce.

Worst paths
-----------

``scripts/worst_paths.py`` on the in-place sign-off reports (the front end of commit 96500ce).

.. list-table:: rmi_slice_c0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``scan_in[1]``
     - ``g_bank[5].u_bank.forward_newer[41]``
     - +93.9
     - ``load_slew38211/Y``
     - BUFx2_L
     - 52.5
   * - Setup SS (clk)
     - ``scan_in[3]``
     - ``lane_data_q[468]``
     - +97.5
     - ``hold41080/Y``
     - HB2xp67_L
     - 41.1
   * - Setup SS (clk)
     - ``slice_id[0]``
     - ``slice_id_q[0]``
     - +98.9
     - ``hold41499/Y``
     - BUFx2_L
     - 31.2
   * - Hold FF (clk)
     - ``g_bank[2].u_bank.forward_row[6]``
     - ``g_bank[1].u_bank.combine_read[1]``
     - +2.6
     - ``g_bank[2].u_bank.forward_row[6]/QN``
     - SDFHx1_L
     - 33.0
   * - Hold FF (clk)
     - ``g_bank[0].u_bank.combine_data[21]``
     - ``g_bank[0].u_bank.u_sram.u_macro``
     - +2.8
     - ``g_bank[0].u_bank.combine_data[21]/QN``
     - SDFHx2_L
     - 39.0
   * - Hold FF (clk)
     - ``g_bank[6].u_bank.combine_data[9]``
     - ``g_bank[5].u_bank.request_data[17]``
     - +3.5
     - ``g_bank[6].u_bank.combine_data[9]/QN``
     - SDFHx1_L
     - 31.9

.. list-table:: rmi_frontend_c0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``scan_in[0]``
     - ``st_start``
     - +18.8
     - ``load_slew71776/Y``
     - BUFx3_SL
     - 39.7
   * - Setup SS (clk)
     - ``opd_data[54]``
     - ``port_data[54]``
     - +43.9
     - ``load_slew89544/Y``
     - BUFx2_SL
     - 42.0
   * - Setup SS (clk)
     - ``opd_data[46]``
     - ``port_data[46]``
     - +45.9
     - ``load_slew93329/Y``
     - BUFx2_L
     - 37.5
   * - Hold FF (clk)
     - ``res_data[353]``
     - ``skid_data[492]``
     - +2.3
     - ``res_data[353]/QN``
     - SDFHx2_L
     - 39.4
   * - Hold FF (clk)
     - ``u_config.pending_row_position[52]``
     - ``g_row[4].u_row.position[9]``
     - +2.4
     - ``u_config.pending_row_position[52]/QN``
     - SDFHx1_L
     - 34.8
   * - Hold FF (clk)
     - ``port_data[35]``
     - ``skid_data[35]``
     - +2.5
     - ``port_data[35]/QN``
     - SDFHx1_L
     - 34.7

.. list-table:: rmi_top_c0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``opd_data[54]``
     - ``u_frontend``
     - +71.0
     - ``input89684/Y``
     - BUFx3_L
     - 18.0
   * - Setup SS (path delay)
     - ``scan_in[22]``
     - ``u_write_xbar.lane_valid[31]``
     - +96.4
     - ``load_slew96632/Y``
     - BUFx2_L
     - 50.1
   * - Setup SS (path delay)
     - ``scan_in[20]``
     - ``u_write_xbar.lane_valid[23]``
     - +160.3
     - ``load_slew94698/Y``
     - BUFx2_L
     - 56.5
   * - Hold FF (clk)
     - ``u_write_xbar.lane_data[420]``
     - ``u_slice1``
     - +3.2
     - ``u_write_xbar.lane_data[420]/QN``
     - SDFHx4_L
     - 32.3
   * - Hold FF (pclk)
     - ``u_status_cdc.status_llrs[10]``
     - ``u_status_cdc.status_beats[12]``
     - +7.7
     - ``u_status_cdc.status_llrs[10]/QN``
     - SDFHx1_L
     - 30.5
   * - Hold FF (pclk)
     - ``u_status_cdc.status_stalls[2]``
     - ``u_status_cdc.status_beats[20]``
     - +7.9
     - ``u_status_cdc.status_stalls[2]/QN``
     - SDFHx1_L
     - 29.5

