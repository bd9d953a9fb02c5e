r019: D0 and D1 laid out and signed off in trials
=================================================

D0 was synthesized, laid out and signed off level by level in the working build at commit d2d4abe, and D1 was
applied to D0's routed front end and top and signed off after it. These are trial runs, each configuration run on its
own with ``--record``, not the clean-checkout release run. D0's slice and front end synthesize to C0's netlists byte
for byte, and only the top's netlist differs, by the revision cells.

First front end
---------------

The first D0 front end left its outputs unbuffered (``port_buffers {-inputs}``, run r018) and kept C0's 2 ps of hold
on the extraction. Sign-off failed it on one item, and flat timing of the top built on it missed two targets::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 388 ports meet logic with no buffer or pad between: fill_end[0], fill_end[10], ...

   flat FF func: hold -0.4 ps at 4 ends (u_frontend/res_data[223] to u_frontend/skid_data[226], scan inputs)
   flat SS func: setup +5.2 ps

Sign-off wants a buffer between every port and the logic. Of the front end's 1,397 outputs, repair had left 388
driven straight by a register or a gate, and the others behind design-rule repeaters, which count as the ports'
buffers. The repair stage now buffers only those outputs (399 at placement) at the pin, under dont_touch
(``bare_output_buffers``). The flat hold miss lay on the front end's own scan paths, which flat timing read 2.5 ps
worse than the block alone (+2.1 ps), so the front end keeps 5 ps of hold on the extraction in place of 2 ps.

Sign-off
--------

::

   SIGNOFF PASS rmi_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (16 minutes)
   SIGNOFF PASS rmi_frontend_d0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (31 minutes)
   SIGNOFF PASS rmi_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (35 minutes)
   SIGNOFF FAIL rmi_frontend_d1 (not signed off): 28 passed; failed: electrical; not applicable: macros, antenna, rebuilt, levels, record (25 minutes)
   SIGNOFF FAIL rmi_top_d1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record (40 minutes)

``record`` is not applicable because each run wrote its figures to ``runs/signoff.csv``. The equivalence, structure,
gate-level and LVS checks took the spare cells and revision cells as they stand, with no entry in the configurations.

.. list-table:: D0 slack in mode func and power at TT (sign-off; C0 from r016)
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Power (mW)
     - C0 setup SS, hold FF, power
   * - rmi_slice
     - +84.2 / +132.6 / +157.1
     - +10.4 / +6.9 / +2.1
     - 18.96
     - +93.9, +2.6, 18.89
   * - rmi_frontend
     - +30.7 / +92.3 / +116.1
     - +11.9 / +7.0 / +4.9
     - 16.00
     - +26.7, +2.4, 15.98
   * - rmi_top
     - +85.1 / +203.5 / +273.7
     - +20.9 / +10.3 / +7.2
     - 98.13 (design)
     - +80.7, +6.6, 97.28

Flat timing of the D0 hierarchy (``make check-flat-timing``, sign-off's parasitics of every level) read setup at SS
+22.7 ps and hold at FF +2.1 ps in mode func, and +191.4 ps and +4.4 ps in mode shift. Power at TT is 98.13 mW for the
design, 0.85 mW over C0's, under D0's 98.3 mW. The spare flip-flops' clock pins and the front end's larger tree take
most of it.

Worst paths of D0 (sign-off, mode func), written by ``scripts/worst_paths.py``:

.. list-table:: rmi_slice_d0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``scan_in[3]``
     - ``lane_data_q[468]``
     - +84.2
     - ``hold40947/Y``
     - HB4xp67_L
     - 81.6
   * - Setup SS (clk)
     - ``slice_id[1]``
     - ``slice_id_q[1]``
     - +88.2
     - ``hold40903/Y``
     - HB1xp67_L
     - 45.3
   * - Setup SS (clk)
     - ``slice_id[0]``
     - ``slice_id_q[0]``
     - +92.1
     - ``hold40856/Y``
     - BUFx2_L
     - 25.9
   * - Hold FF (clk)
     - ``g_bank[2].u_bank.forward_older[28]``
     - ``g_bank[3].u_bank.combine_read[58]``
     - +2.1
     - ``g_bank[2].u_bank.forward_older[28]/QN``
     - SDFHx1_L
     - 30.9
   * - Hold FF (clk)
     - ``g_bank[0].u_bank.request_data[44]``
     - ``g_bank[1].u_bank.combine_data[43]``
     - +2.8
     - ``g_bank[0].u_bank.request_data[44]/QN``
     - SDFHx1_L
     - 33.5
   * - Hold FF (clk)
     - ``g_bank[0].u_bank.combine_data[56]``
     - ``g_bank[1].u_bank.combine_data[48]``
     - +3.0
     - ``g_bank[0].u_bank.combine_data[56]/QN``
     - SDFHx1_L
     - 32.3

.. list-table:: rmi_frontend_d0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``g_queue[7].u_queue.occupancy[0]``
     - ``g_queue[7].u_queue.entry[129]``
     - +30.7
     - ``g_queue[7].u_queue.occupancy[0]/QN``
     - SDFHx2_SL
     - 68.0
   * - Setup SS (clk)
     - ``g_queue[7].u_queue.occupancy[0]``
     - ``g_queue[7].u_queue.entry[227]``
     - +31.8
     - ``g_queue[7].u_queue.occupancy[0]/QN``
     - SDFHx2_SL
     - 68.0
   * - Setup SS (clk)
     - ``g_queue[3].u_queue.occupancy[0]``
     - ``g_row[7].u_row.u_row_gate.icg``
     - +33.0
     - ``g_queue[3].u_queue.occupancy[0]/QN``
     - SDFHx4_L
     - 63.7
   * - Hold FF (clk)
     - ``opd_data[329]``
     - ``port_data[329]``
     - +4.9
     - ``hold87704/Y``
     - HB4xp67_L
     - 30.9
   * - Hold FF (clk)
     - ``opd_data[321]``
     - ``port_data[321]``
     - +4.9
     - ``hold87758/Y``
     - HB4xp67_L
     - 30.9
   * - Hold FF (clk)
     - ``opd_data[448]``
     - ``port_data[448]``
     - +5.0
     - ``load_slew71584/Y``
     - BUFx4_L
     - 31.4

.. list-table:: rmi_top_d0, worst setup paths at SS and hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Slowest stage
     - Cell
     - Delay (ps)
   * - Setup SS (clk)
     - ``opd_data[70]``
     - ``u_frontend``
     - +85.1
     - ``input56773/Y``
     - BUFx3_L
     - 18.2
   * - Setup SS (clk)
     - ``u_frontend``
     - ``u_write_xbar.lane_valid[30]``
     - +108.5
     - ``u_frontend/wr_addr[73]``
     - rmi_frontend
     - 522.1
   * - Setup SS (path delay)
     - ``scan_in[22]``
     - ``u_write_xbar.lane_valid[28]``
     - +181.6
     - ``load_slew63844/Y``
     - BUFx2_L
     - 58.2
   * - Hold FF (pclk)
     - ``u_status_cdc.status_beats[16]``
     - ``u_status_cdc.status_conflicts[5]``
     - +7.2
     - ``u_status_cdc.status_beats[16]/QN``
     - SDFHx1_L
     - 28.7
   * - Hold FF (pclk)
     - ``u_status_cdc.status_beats[17]``
     - ``u_status_cdc.status_conflicts[6]``
     - +7.4
     - ``u_status_cdc.status_beats[17]/QN``
     - SDFHx1_L
     - 28.7
   * - Hold FF (clk)
     - ``u_read_xbar.rdx_data[375]``
     - ``u_read_xbar.rdx_data[376]``
     - +7.9
     - ``u_read_xbar.rdx_data[375]/QN``
     - SDFHx1_L
     - 31.0


Spare cells
-----------

``make check-spares`` on the routed layouts::

   rmi_slice     27 clusters,   513 spare cells, 4.15% of 12,351 logic cells, largest distance 18.81 um (limit 21 um)
   rmi_frontend  69 clusters, 1,311 spare cells, 3.99% of 32,898 logic cells, largest distance 15.28 um (limit 17 um)
   rmi_top       37 clusters,   703 spare cells, 21.14% of 3,326 logic cells, largest distance 38.63 um (limit 45 um)

Every spare flip-flop is a sink of its level's tree and lies outside the scan chains (``check-scan-shift``: 27, 69 and
37 spare flip-flops outside 4, 4 and 24 chains). The eight revision pairs stand side by side at the west end of the
band, each driving cell at most 0.70 um from where placement put it.

.. list-table:: Routed cells by class, C0 (r016) / D0
   :header-rows: 1

   * - Class
     - Slice
     - Front end
     - Top own
   * - Port buffers
     - 545 / 694
     - 2,529 / 1,514
     - 875 / 1,179
   * - Hold buffers
     - 1,363 / 1,206
     - 3,101 / 3,063
     - 616 / 152
   * - Clock tree
     - 200 / 202
     - 445 / 528
     - 105 / 238
   * - Design-rule and timing repair buffers
     - 3,579 / 3,580
     - 11,618 / 9,956
     - 8,266 / 8,571
   * - Spare cells with their ties
     - 0 / 567
     - 0 / 1,449
     - 0 / 777
   * - Standard cells, total
     - 23,688 / 24,250
     - 58,847 / 57,667
     - 15,538 / 16,637

The front end's setup repair buffers fell from 2,391 to none and its port buffers by 1,015, as run r018 predicted;
logic, flip-flops and clock gates are C0's at every level.

D1
--

``make eco-d1`` found 64 changed registers in the front end (``res_data[8L]``, one a lane) and none in the top, where
bits 0 and 1 of the revision field change their driver. In the first D1 the inputs were tapped behind the hold buffers
of the registers that read them. The patch mapped onto 384 spares (192 NAND2, 64 NAND3, 64 NOR3 and 64 INV), leaving
15 NAND2, 5 NAND3 and 5 NOR3 of the front end's spares free, with gates up to 47.5 um from their registers. The change
moved no cell and routed with no violation, and the patch read +145.8 ps setup at SS and +28.1 ps hold at FF on the
extraction. Sign-off of the front end passed frozen (base layers, pins, pin order, outline and clock tree against D0; 0 cells
added, removed, resized or moved, 2,742 nets rerouted), equivalence with D1's synthesis, rtl against D1's RTL, the
bench and the faults, and read setup +30.4 / +91.4 / +115.3 ps and hold +12.0 / +8.1 / +4.6 ps at SS / TT / FF and
16.13 mW. It failed one check::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 681 pins over; worst spare_59_nand2_0/A 0.3557 ns (at most 0.09), spare_59_nand3_0/C 0.3552 ns (at most 0.09)
           fail slew/func/FF: 172 pins over; worst spare_12_nand2_2/A 0.1878 ns (at most 0.09), spare_59_nand3_0/C 0.1812 ns (at most 0.09)

Of the 243 spare inputs over the limit at SS, 146 hung on nets that hold buffers drive, whose delay cells cannot drive
a long branch, and 62 on the spare inverters' outputs. The second D1 therefore taps ahead of the hold buffers, on the
nets of the port buffers, repeaters and inverters (``tap_skip_drivers``). Its patch took 442 spares (170 NAND2, 176
NOR2, 51 NOR3 and 45 INV), held +5.9 ps at FF and +174.1 ps setup at SS on the extraction, and 126 spare inputs still
read over 90 ps at SS in the layout tool's timing, on branches of up to 47 um from x1 drives. It was not signed off. A
third mapping, in a scratch copy with inverted taps preferred (``tap_sense_reach`` of -100 um), took the inverters'
nets ahead of the hold buffers, mapped to 384 spares again and held +11.6 ps at FF, but 391 spare inputs read over
90 ps at SS, 349 of them on branches of the design's INVx1 cells. The taps on buffers' nets are therefore kept. The
front end's spares are enough in number but not near enough the 512 result registers: the patch takes most of
its NAND2, NOR2 and NOR3 cells, so gates stand up to 47 um away.

The top's D1, on the first front-end mapping's views, moved no cell and rerouted 2 nets, passed frozen, equivalence,
rtl and the faults, read setup +83.9 / +204.0 / +274.0 ps and hold +20.9 / +10.3 / +7.2 ps at SS / TT / FF and
98.26 mW, and failed only ``levels``, because the front end's report fails. Flat timing of D1 was not run. Neither D1
run's figures were kept in ``runs/signoff.csv``, since the committed mapping differs from the one signed off.

What failed or was left unchecked
---------------------------------

- D1 is not clean: sign-off's electrical check fails on the transition limit in the front end, and the second
  mapping was not signed off. Repeaters from the buffer-capable spares on the longest branches, and lanes kept within
  as few clusters as the free spares allow, are the next attempt.
- The project's hierarchy-clock check fails on D0's top at FF: 34.7 ps of skew from ``u_write_xbar.clear`` to the
  ``clear_q`` registers of ``u_slice3`` and ``u_slice2`` against its 30 ps bar (four pairs over). Sign-off's clocks
  check passed. The top's tree now carries 37 spare flip-flops and 238 buffers against C0's 105.
- D0's slice holds only +2.1 ps at FF and the design's power 98.13 mW stands 0.17 mW under D0's limit.
- These were trial runs in the working build, each configuration run alone. The clean-checkout release run over
  A0 to D1 was not made.
