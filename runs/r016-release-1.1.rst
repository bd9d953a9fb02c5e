r016: release 1.1, one sign-off of A0, B0 and C0 from a clean checkout
=======================================================================

Commit 758c662 was cloned into an empty folder beside the shared lock, with ``build/`` a link to an empty folder and
an empty home folder, and run as a new user would::

   env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin TERM=dumb make -j2 signoff RELEASE=1
   env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin TERM=dumb make handoff

``make signoff`` synthesized every level in A0 and C0, laid out A0, applied the B0 ECO and laid out C0, then ran the
sign-off command with ``--release`` on the nine configurations, each revision's three levels in order and the three
revisions side by side, with the project's checks of each revision beside them, and then the targets check of each
revision. It took 97 minutes after the layouts. Sign-off compared each run's figures with ``runs/signoff.csv`` (the
record check), which holds r012's A0 and B0 rows and r015's C0 rows. ``make handoff`` then wrote the views of all
three revisions and ended with exit 0.

A first attempt at commit fd03989 stopped after its layouts: every B0 and C0 sign-off was started as
``signoff/.toml``, because the recipe read ``$level_b0`` as one shell variable. Commit 758c662 mends the recipe; that
attempt's layouts were the same as this run's.

Verdicts
--------

::

   SIGNOFF PASS rmi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (17 minutes)
   SIGNOFF PASS rmi_frontend: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (31 minutes)
   SIGNOFF PASS rmi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (42 minutes)
   SIGNOFF PASS rmi_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults (18 minutes)
   SIGNOFF PASS rmi_frontend_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (32 minutes)
   SIGNOFF PASS rmi_top_b0: 31 passed; not applicable: antenna, rebuilt, faults (43 minutes)
   SIGNOFF PASS rmi_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (18 minutes)
   SIGNOFF PASS rmi_frontend_c0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (36 minutes)
   SIGNOFF PASS rmi_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults (42 minutes)

Every report says ``release: true``, and the record check passed on every configuration.

The project's checks passed on every revision: scan shift through 4, 4 and 24 chains, clock-tree slew at every
corner and mode, the clock across the hierarchy, flat timing at SS and FF in both modes, the four-state runs (on the
RTL in A0, and on C0's routed netlists: ``xprop`` and the three random-start reset runs, each ``BENCH PASS``), the B0
freeze, A0's and B0's DEFs against release 1.0's digests (all six equal), and the C0 top's outline and pins against
A0's. The targets check passed on A0 and B0 and missed three of C0's targets (below), so ``make signoff`` ended with an
error.

Slack
-----

Sign-off's figures in mode ``func``, as SS / TT / FF, in ps. B0 and C0 are timed at 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Shift setup at SS, worst shift hold
     - Power at TT (mW)
     - IR drop VDD / VSS
   * - ``rmi_slice``
     - +76.2 / +129.5 / +157.6
     - +21.2 / +12.9 / +6.9
     - +4,812.9, +6.9
     - 18.93
     - 0.36% / 0.34%
   * - ``rmi_frontend``
     - +27.6 / +79.0 / +104.5
     - +12.4 / +6.3 / +1.7
     - +4,807.1, +1.7
     - 15.85
     - 0.22% / 0.27%
   * - ``rmi_top``
     - +157.8 / +334.4 / +361.8
     - +12.9 / +11.5 / +8.4
     - +157.8, +8.5
     - 97.45, the design
     - 1.28% / 1.40%
   * - ``rmi_slice_b0``
     - +75.5 / +129.4 / +156.6
     - +18.8 / +11.8 / +6.0
     - +4,797.6, +6.0
     - 18.97
     - 0.36% / 0.34%
   * - ``rmi_frontend_b0``
     - +8.9 / +84.1 / +110.8
     - +19.3 / +10.6 / +5.3
     - +4,806.6, +5.3
     - 15.92
     - 0.22% / 0.28%
   * - ``rmi_top_b0``
     - +142.3 / +335.9 / +368.9
     - +15.7 / +12.0 / +7.6
     - +157.8, +7.6
     - 97.67, the design
     - 1.28% / 1.41%
   * - ``rmi_slice_c0``
     - +93.9 / +139.7 / +163.3
     - +8.6 / +7.0 / +2.6
     - +4,813.9, +2.6
     - 18.89
     - 0.31% / 0.28%
   * - ``rmi_frontend_c0``
     - +26.7 / +86.4 / +115.6
     - +11.5 / +7.1 / +2.4
     - +4,746.7, +2.4
     - 15.98
     - 0.25% / 0.27%
   * - ``rmi_top_c0``
     - +80.7 / +194.5 / +258.0
     - +23.0 / +11.9 / +6.6
     - +234.3, +6.6
     - 97.28, the design
     - 1.29% / 1.41%

Flat timing of the C0 hierarchy (``check-flat-timing``): SS func setup +28.1 ps and hold +12.9 ps, SS shift +218.2
and +18.3 ps, FF func +251.1 and +2.4 ps, FF shift +520.6 and +5.0 ps. A0's flat figures equal r012's (SS func setup
+43.6 ps, FF hold +6.9 ps).

C0 against B0
-------------

``make cell-classes`` on this run's layouts, taps, fillers and decaps left out.

.. list-table::
   :header-rows: 1

   * - Class
     - ``rmi_slice`` B0 / C0
     - ``rmi_frontend`` B0 / C0
     - ``rmi_top`` own B0 / C0
   * - Logic
     - 10,375 / 12,351
     - 29,990 / 32,898
     - 2,255 / 3,293
   * - Inverters on flip-flop outputs
     - 2,431 / 658
     - 3,697 / 905
     - 1,950 / 289
   * - Port buffers
     - 724 / 545
     - 995 / 2,529
     - 1,128 / 875
   * - Hold buffers
     - 3,837 / 1,363
     - 5,761 / 3,101
     - 920 / 616
   * - Clock tree
     - 172 / 200
     - 505 / 445
     - 121 / 105
   * - Design-rule and timing repair buffers
     - 3,679 / 3,579
     - 10,336 / 11,618
     - 11,866 / 8,266
   * - Total
     - 26,210 / 23,688
     - 58,636 / 58,847
     - 20,272 / 15,538

C0's targets, from the targets check:

.. list-table::
   :header-rows: 1

   * - Target
     - B0
     - C0
     - Met
   * - 1. Hold buffers, at most 3% of cell area at every level
     - 8.13%, 5.93%, 3.18%
     - 2.34%, 2.84%, 2.26%
     - yes
   * - 2. Inverters on flip-flop outputs, at most 0.25 a flip-flop
     - 0.49, 0.50, 0.96
     - 0.13, 0.12, 0.14
     - yes
   * - 3. Repair buffers in the design, at most 24,000
     - 36,868
     - 34,200
     - no
   * - 4. Placed cells in the design, at most 150,000
     - 183,748
     - 169,137
     - no
   * - 5. Power at TT, at most 92.8 mW
     - 97.67 mW
     - 97.28 mW
     - no
   * - 6. Setup at SS, at least +20 ps at every level and flat
     - +75.5, +8.9, +142.3, flat +16.8
     - +93.9, +26.7, +80.7, flat +28.1
     - yes

The three targets that C0 misses stand in ``signoff/pending`` with the attempts of runs r013 to r015.

Repair buffers by step, net length and fanout (``make repair-breakdown LAYOUT_BUILD=build/c0`` on this run's
layouts; ``load_slew`` cells come from design-rule repair, ``rebuffer`` cells from setup repair, and the length and
fanout are those of the net that each drives):

.. list-table::
   :header-rows: 1

   * - Level
     - Design-rule repair
     - of them, fanout 1 / 2-4 / 5-16 / over 16
     - of them, net under 10 / 10-30 / 30-60 / 60-100 / over 100 um
     - Setup repair
   * - ``rmi_slice`` (each of four)
     - 3,509
     - 959 / 461 / 1,663 / 426
     - 192 / 1,849 / 1,413 / 55 / 0
     - 70
   * - ``rmi_frontend``
     - 9,227
     - 3,149 / 1,385 / 3,962 / 731
     - 725 / 4,076 / 4,148 / 278 / 0
     - 2,391
   * - ``rmi_top``
     - 8,232
     - 6,357 / 1,571 / 172 / 132
     - 138 / 2,346 / 5,381 / 360 / 7
     - 34

Design-rule repair under the 90 ps limit places 31,495 of the design's 34,200 repair buffers. At the top most are
repeaters: one load each on 30 to 60 um of the channels' wires. In the partitions most drive 5 to 16 loads over 10 to
60 um, the fanout of weak scan flip-flops (r013), whose sizing up cost more power than the buffers.

Hand-off against sign-off
-------------------------

The hand-off reports read the top's setup at SS 4.0 ps lower than sign-off in A0 (+153.8 against +157.8 ps), equal in
B0 (+142.3 ps) and 0.2 ps higher in C0 (+80.9 against +80.7 ps). Both name A0's worst path, ``rst_n`` to
``u_reset_ctrl.slice_rst_n[3]``, and its input delay is the mean clock arrival at the registers, which each timing
session computes on its own: 418.7 ps in the hand-off session and 416.1 ps in sign-off's, 2.6 ps of the 4.0. The
front end of r015 showed the same cause at 5.6 ps (217.4 against 223.0 ps). The rest of the difference was not
traced.

Worst paths
-----------

``scripts/worst_paths.py`` on this run's C0 reports; A0's and B0's are in r012, whose layouts these are.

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
     - +26.7
     - ``load_slew71776/Y``
     - BUFx3_SL
     - 40.9
   * - Setup SS (clk)
     - ``opd_data[46]``
     - ``port_data[46]``
     - +45.6
     - ``load_slew89493/Y``
     - BUFx2_SL
     - 37.6
   * - Setup SS (clk)
     - ``opd_data[54]``
     - ``port_data[54]``
     - +47.1
     - ``load_slew89544/Y``
     - BUFx2_SL
     - 42.2
   * - Hold FF (clk)
     - ``res_data[353]``
     - ``skid_data[492]``
     - +2.4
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
     - ``opd_data[46]``
     - ``u_frontend``
     - +80.7
     - ``input55306/Y``
     - BUFx6f_L
     - 17.9
   * - Setup SS (path delay)
     - ``scan_in[22]``
     - ``u_write_xbar.lane_valid[29]``
     - +131.6
     - ``load_slew62099/Y``
     - BUFx2_L
     - 46.7
   * - Setup SS (path delay)
     - ``scan_in[21]``
     - ``u_write_xbar.lane_valid[22]``
     - +161.1
     - ``load_slew60245/Y``
     - BUFx2_L
     - 53.3
   * - Hold FF (clk)
     - ``u_write_xbar.lane_data[399]``
     - ``u_slice1``
     - +6.6
     - ``u_write_xbar.lane_data[399]/QN``
     - SDFHx4_L
     - 29.0
   * - Hold FF (pclk)
     - ``apb_pwdata[0]``
     - ``u_config_cdc.commit_pending``
     - +7.6
     - ``_08990_/Y``
     - AND4x1_L
     - 11.6
   * - Hold FF (pclk)
     - ``u_status_cdc.status_llrs[0]``
     - ``u_status_cdc.status_beats[16]``
     - +7.8
     - ``u_status_cdc.status_llrs[0]/QN``
     - SDFHx1_L
     - 29.9

