r012: release 1.0, one sign-off of both revisions from a clean checkout
=======================================================================

Commit 6ca89bc was cloned into an empty folder beside the shared lock, with ``build/`` a link to an empty folder and
an empty home folder, and run as a new user would::

   env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin TERM=dumb make -j2 signoff RELEASE=1
   env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin TERM=dumb make handoff

``make signoff`` synthesized every level, laid out A0, applied the B0 ECO, ran the sign-off command with
``--release`` on all six configurations one after another, ran the project's A0 and B0 checks beside them, and then
the targets check of both revisions. Sign-off compared every run's figures with ``runs/signoff.csv`` (the record
check), which the runs of r011 had written.

Verdicts
--------

::

   SIGNOFF PASS rmi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmi_frontend: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rmi_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmi_frontend_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmi_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Every run's report says ``release: true``. ``antenna`` is not applicable because the kit has no antenna rules,
``rebuilt`` and ``faults`` list no entry, ``macros`` has no macro in the front end, and ``frozen`` and ``levels``
apply to B0 and to the top only.

The project's checks all passed: scan shift through 4, 4 and 24 chains, clock-tree slew at every corner and mode,
the clock across the hierarchy, flat timing, the four-state runs (A0's checks only, since B0 changes no RTL), the B0
freeze on all three levels, and the targets of both revisions.

Slack
-----

Sign-off's figures in mode ``func``, as SS / TT / FF. B0's hold is timed at 10 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Shift setup at SS, worst shift hold (ps)
   * - ``rmi_slice``
     - +76.2 / +129.5 / +157.6
     - +21.2 / +12.9 / +6.9
     - +4,812.9, +6.9
   * - ``rmi_frontend``
     - +27.6 / +79.0 / +104.5
     - +12.4 / +6.3 / +1.7
     - +4,787.5, +1.7
   * - ``rmi_top``
     - +157.8 / +334.4 / +361.8
     - +12.9 / +11.5 / +8.4
     - +157.8, +8.5
   * - ``rmi_slice_b0``
     - +75.5 / +129.4 / +156.6
     - +18.8 / +11.8 / +6.0
     - +4,797.6, +6.0
   * - ``rmi_frontend_b0``
     - +8.9 / +84.1 / +110.7
     - +19.3 / +10.6 / +5.3
     - +4,786.2, +5.3
   * - ``rmi_top_b0``
     - +142.3 / +335.9 / +368.9
     - +15.7 / +12.0 / +7.6
     - +157.8, +7.6

Flat timing of the whole hierarchy (the project's check) read setup +43.6 ps at SS and hold +6.9 ps at FF in A0, and
+16.8 ps and +5.3 ps in B0. B0 moved 0, 49 (0.08%) and 0 of A0's placed cells, and its hold buffers take 8.13%,
5.93% and 3.18% of cell area (at most 10%).

What limits the design
----------------------

The three worst setup paths at SS and hold paths at FF of each configuration, from sign-off's reports
(``make path-excerpts``), with the stage of the data path that takes most of the delay:

::

   rmi_slice
     setup ss    +76.2  rd_addr[1] -> read_addr_q[1]
                        most delay: input10614/Y (BUFx2_L, 39.1 ps)
     setup ss    +76.4  rd_addr[7] -> read_addr_q[7]
                        most delay: input10620/Y (BUFx2_L, 38.3 ps)
     setup ss    +79.3  fill_start[0] -> fill_start_q[0]
                        most delay: input9924/Y (BUFx2_L, 36.6 ps)
     hold ff      +6.9  g_bank[4].u_bank.request_data[1] -> g_bank[6].u_bank.request_data[9]
                        most delay: g_bank[4].u_bank.request_data[1]/QN (SDFHx1_L, 37.0 ps)
     hold ff      +8.0  g_bank[0].u_bank.request_mask[7] -> g_bank[2].u_bank.request_mask[7]
                        most delay: g_bank[0].u_bank.request_mask[7]/QN (SDFHx1_L, 31.2 ps)
     hold ff      +8.0  g_bank[4].u_bank.request_mask[3] -> g_bank[7].u_bank.request_mask[1]
                        most delay: g_bank[4].u_bank.request_mask[3]/QN (SDFHx1_L, 30.9 ps)
   rmi_frontend
     setup ss    +27.6  opd_data[68] -> port_data[68]
                        most delay: hold25690/Y (BUFx4_L, 31.0 ps)
     setup ss    +28.0  opd_data[92] -> port_data[92]
                        most delay: hold25655/Y (BUFx4_L, 30.9 ps)
     setup ss    +28.1  opd_data[87] -> port_data[87]
                        most delay: hold25643/Y (BUFx4_L, 31.2 ps)
     hold ff      +1.7  rdx_data[34] -> res_data[34]
                        most delay: rebuffer10631/Y (BUFx3_L, 15.9 ps)
     hold ff      +2.4  rdx_data[2] -> res_data[2]
                        most delay: rebuffer10626/Y (BUFx2_L, 17.4 ps)
     hold ff      +3.4  rdx_data[19] -> res_data[19]
                        most delay: rebuffer10611/Y (BUFx2_L, 18.2 ps)
   rmi_top
     setup ss   +157.8  rst_n -> u_reset_ctrl.slice_rst_n[3]
                        most delay: load_slew19045/Y (BUFx5_L, 39.8 ps)
     setup ss   +159.6  u_slice3 -> u_sat_counter.pair_high[6]
                        most delay: u_slice3/sat_count[0] (rmi_slice, 300.9 ps)
     setup ss   +162.9  u_sat_counter.events[0] -> u_sat_counter.events[31]
                        most delay: u_sat_counter.events[0]/QN (SDFHx2_L, 87.5 ps)
     hold ff      +8.4  opd_data[11] -> u_frontend
                        most delay: input10709/Y (BUFx2_L, 9.9 ps)
     hold ff     +12.8  u_config_cdc.held_set[52] -> u_config_cdc.has_set
                        most delay: u_config_cdc.held_set[52]/QN (SDFHx1_L, 29.8 ps)
     hold ff     +13.4  u_status_cdc.status_beats[23] -> u_status_cdc.status_stalls[10]
                        most delay: u_status_cdc.status_beats[23]/QN (SDFHx1_L, 30.4 ps)
   rmi_slice_b0
     setup ss    +75.5  rd_addr[1] -> read_addr_q[1]
                        most delay: input10614/Y (BUFx2_L, 39.0 ps)
     setup ss    +75.7  rd_addr[7] -> read_addr_q[7]
                        most delay: input10620/Y (BUFx2_L, 38.3 ps)
     setup ss    +77.1  lane_addr[4] -> lane_addr_q[4]
                        most delay: hold12680/Y (BUFx4_L, 30.8 ps)
     hold ff      +6.0  lane_data_q[294] -> lane_data_q[290]
                        most delay: lane_data_q[294]/QN (SDFHx1_L, 31.4 ps)
     hold ff      +6.8  g_bank[1].u_bank.use_fill[5] -> g_bank[1].u_bank.use_fill[7]
                        most delay: g_bank[1].u_bank.use_fill[5]/QN (SDFHx1_L, 31.4 ps)
     hold ff      +6.9  g_bank[2].u_bank.request_data[23] -> g_bank[1].u_bank.request_mask[1]
                        most delay: g_bank[2].u_bank.request_data[23]/QN (SDFHx1_L, 32.0 ps)
   rmi_frontend_b0
     setup ss     +8.9  opd_data[52] -> port_data[52]
                        most delay: hold25701/Y (BUFx4_L, 30.6 ps)
     setup ss     +9.5  opd_data[62] -> port_data[62]
                        most delay: hold25664/Y (BUFx4_L, 30.5 ps)
     setup ss    +11.2  opd_data[71] -> port_data[71]
                        most delay: hold25675/Y (BUFx4_L, 30.5 ps)
     hold ff      +5.3  g_row[3].u_row.carry_data[14] -> g_row[5].u_row.carry_data[14]
                        most delay: g_row[3].u_row.carry_data[14]/QN (SDFHx1_L, 29.3 ps)
     hold ff      +5.4  g_row[3].u_row.carry_mask[7] -> skid_data[12]
                        most delay: g_row[3].u_row.carry_mask[7]/QN (SDFHx1_L, 29.2 ps)
     hold ff      +5.5  g_row[7].u_row.consumed[2] -> g_row[1].u_row.boundary[0]
                        most delay: g_row[7].u_row.consumed[2]/QN (SDFHx1_L, 31.1 ps)
   rmi_top_b0
     setup ss   +142.3  u_slice3 -> u_sat_counter.pair_high[6]
                        most delay: u_slice3/sat_count[0] (rmi_slice, 320.3 ps)
     setup ss   +157.8  rst_n -> u_reset_ctrl.slice_rst_n[3]
                        most delay: load_slew19045/Y (BUFx5_L, 39.8 ps)
     setup ss   +162.9  u_sat_counter.events[0] -> u_sat_counter.events[31]
                        most delay: u_sat_counter.events[0]/QN (SDFHx2_L, 87.5 ps)
     hold ff      +7.6  u_read_xbar.rdx_data[266] -> u_read_xbar.rdx_data[267]
                        most delay: u_read_xbar.rdx_data[266]/QN (SDFHx1_L, 30.3 ps)
     hold ff      +7.6  u_write_xbar.lane_data[328] -> u_write_xbar.lane_mask[42]
                        most delay: u_write_xbar.lane_data[328]/QN (SDFHx1_L, 30.8 ps)
     hold ff      +7.7  u_read_xbar.rdx_data[202] -> u_read_xbar.rdx_data[204]
                        most delay: u_read_xbar.rdx_data[202]/QN (SDFHx1_L, 30.0 ps)

The slice's setup is bound by its read-request inputs, which run from the pin edge through a BUFx2 port buffer and
a chain of hold buffers. The front end's is bound by the operand port registers, whose inputs carry 28 ps of hold
padding for the top, and B0's hold repair took 19 ps more of that margin. The top's setup is bound by the reset of
the slices (``rst_n`` to ``u_reset_ctrl``) and by the path from a slice's saturation count to the top's counter.
Hold is bound by short register-to-register hops in the slices and crossbars, and in A0 by the front end's read-data
path from ``rdx_data`` to ``res_data`` (+1.7 ps at FF), which B0 pads.

.. list-table::
   :header-rows: 1

   * - ``rmi_slice``
     - ``rmi_frontend``
   * - .. image:: ../doc/images/rmi_slice_routed.png
          :width: 290
     - .. image:: ../doc/images/rmi_frontend_routed.png
          :width: 400

The top of both revisions is shown in ``doc/images/rmi_top_routed.png`` and ``doc/images/rmi_top_b0_routed.png``.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis of the three levels
     - under 1 minute
   * - A0 layout to GDS: slice, front end (side by side), then top with the partitions' views
     - 7 minutes
   * - B0 ECO with GDS and views
     - 5 minutes, beside the layout (slice and front end as soon as each was routed)
   * - Sign-off: ``rmi_slice``, ``rmi_frontend``, ``rmi_top``
     - 9, 17 and 23 minutes
   * - Sign-off: ``rmi_slice_b0``, ``rmi_frontend_b0``, ``rmi_top_b0``
     - 9, 16 and 25 minutes
   * - Project checks of A0 and B0, beside the sign-off runs
     - 32 minutes for A0 and 33 for B0, one after the other
   * - Targets of both revisions, after the sign-off runs
     - under 1 minute
   * - ``make signoff`` in all
     - 110 minutes (102 after the layouts)
   * - ``make handoff``
     - 1 minute

Differences from the level-by-level runs
----------------------------------------

Every layout of the clean checkout is byte-identical to the one built level by level in r011 (the DEF of each level
and revision has the same digest), and every figure that the record check compares lay within its 2% (a slack
within 20 ps). The slice's A0 layout has not changed since r007. The A0 and B0 figures above are the r011 figures
to the last digit printed.

Hand-off
--------

``make handoff`` wrote the views of both revisions from this run's databases: for each of ``rmi_top``,
``rmi_slice`` and ``rmi_frontend`` the GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, the SDC of each mode and
timing reports at every corner and mode. Their worst slacks against sign-off's, largest difference over the three
corners:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func (ps)
     - Hold, both modes (ps)
     - Setup, shift (ps)
   * - ``rmi_slice``, ``rmi_slice_b0``
     - 0.3, 0.3
     - 0.0, 0.1
     - 0.2, 0.2
   * - ``rmi_frontend``, ``rmi_frontend_b0``
     - 0.2, 0.1
     - 0.2, 0.1
     - 25.4, 26.3 lower
   * - ``rmi_top``, ``rmi_top_b0``
     - 6.8, 6.4 lower
     - 0.6, 0.5
     - 3.6, 3.6 lower

The front end's shift setup reads lower because the reports apply the SDC's 5 ns budgets on the scan ports, where
sign-off applies its configuration's port settings, with about 4.8 ns of slack either way. The top's setup reads up
to 6.8 ps lower at SS and TT. At SS both name the same worst path (``rst_n`` to ``u_reset_ctrl.slice_rst_n[3]``),
and the cause of the difference was not traced. In both cases the reports are the more pessimistic.

Not run or not judged here
--------------------------

The chip's own timing with these views, and any silicon, are outside the project. The SRAM is an abstract, so every
figure that rests on its timing or power is an estimate, and DRC and LVS see only its pins and obstructions.
