r009: A0 closed at every level
==============================

r008 left two misses: the top's ``scan_en`` net broke the 120 ps slew limit on 224 pins, and the project's clock-slew
check read 70.3 ps (front end) and 109.9 ps (top) at TT against 60 ps. This run mends both, and two faults that the
mending brought to light, and signs off the front end and the top again on the layouts of commit 85abc07. The slice's
layout is unchanged (the same GDS, netlist and views as r007).

Causes and fixes
----------------

Clock-tree slew. The trees were built to 80 ps at SS on the assumption that TT would read about 55 ps. On long tree
wires the slew does not shrink at TT (the top's worst pin read 113.6 ps at SS and 109.9 ps at TT), so every tree is
now built to 55 ps at SS. At the top the two southern slices were fed from the trunk's last net, 150 um from their
clock pins, because that feed gave the best hold at their pins (74 and 67 ps, far more than needed). A feed is now
taken only where the wire keeps 50 ps at SS, and both southern slices are fed as the tree builder left them::

   u_slice2: worst hold at its pins 75.8 ps, clock slew 23.5 ps, fed as built
   u_slice3: worst hold at its pins 65.2 ps, clock slew 27.6 ps, fed as built

``scan_en``. The design-rule repair of the placement stage had buffered it with 129 BUFx12f, but the timing repairs of
the tree and global-route stages run under case analysis and had sized 31 of them down to BUFx2. The design rules are
now repaired again with the case analysis lifted at the end of both stages. The worst SE pin reads 54.2 ps.

Slew margin. The front end's first run after these fixes failed ``electrical`` on one pin::

   fail slew/func/SS: 1 pins over; worst hold27699/A 0.1214 ns (at most 0.12)

An input buffer that hold repair had sized down to BUFx2 drives a long wire to a hold buffer. The front end and the
top now repair design rules once more on the global routes after the timing repairs, with 10% of the limit in hand.

Mode switch. The top's global-route stage repairs in func and then in shift. A second read of the constraints kept
func's ``set_max_delay`` on the scan ports, so shift-mode repair saw a 4.6 ns setup miss from ``scan_in[22]`` that a
fresh shift session does not have, and resized 1,228 cells for it. The first switch from func now drops its
constraints (``set_mode``), and func is read back over shift, which sets everything that shift sets.

Results
-------

``signoff run signoff/rmi_frontend.toml --record``::

   SIGNOFF PASS rmi_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/rmi_top.toml --record`` passed all 29 checks that apply and failed ``record`` only because the
pending row for the record still stood (``nothing fails under the pending row rmi_top:record``). With the row removed,
a second whole run on the same layout compared its figures with the record and passed::

   SIGNOFF PASS rmi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its levels check read the slice's verdict from a whole slice run made during this work on the same GDS as r007
(SIGNOFF PASS, with r007's figures), and the front end's from the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - rmi_frontend r007
     - rmi_frontend r009
     - rmi_top r008
     - rmi_top r009
   * - Setup slack, SS func
     - +23.3 ps
     - +13.9 ps
     - +205.0 ps
     - +208.6 ps
   * - Hold slack, worst corner
     - +0.35 ps
     - +6.8 ps
     - +11.1 ps
     - +11.3 ps
   * - Pins over the slew limit at SS
     - 0
     - 0
     - 224
     - 0
   * - Clock-pin slew at TT (sign-off)
     - 43.4 ps
     - 30.3 ps
     - 37.1 ps
     - 31.3 ps
   * - Worst clock-tree pin at TT (project check)
     - 70.3 ps
     - see below
     - 109.9 ps
     - see below
   * - Static IR drop
     - 0.30%
     - 0.22%
     - 1.35%
     - 1.36%
   * - Placed cells
     - 58,164
     - 58,112
     - 19,095
     - 20,864

The top's placed cells grew by 1,769, most of them hold buffers. The func-mode hold repair on global routes added
1,553 buffers, against 574 in the first layout of this run (before the slew margin and the mode fix), and hold buffers
now take 6.11% of the top's cell area (0.80% in r008). Which change caused the rise was not isolated. The front end's
setup slack fell by 9.4 ps with its deeper tree.

Project checks
--------------

``make checks`` passed on these layouts (27 minutes)::

   SCAN PASS: 4 chains shift as traced          (slice, front end; 24 chains at the top)
   ok   worst clock slew 52.8 ps at memory_clock_0_buffer/A, bar 60 ps      (slice, TT)
   ok   worst clock slew 47.3 ps at clkbuf_leaf_4__07347_/A, bar 60 ps      (front end, TT)
   ok   worst clock slew 36.4 ps at clkbuf_leaf_16__03448_/A, bar 60 ps     (top, TT)
   ok   6553 register pairs across partition pins, worst skew 40.3 ps, bar 50.0 ps   (SS)
   ok   6551 register pairs across partition pins, worst skew 23.0 ps, bar 30.0 ps   (FF)
   ok   IR drop 1.72% (rmi_top 1.36% + rmi_slice 0.36%), limit 3%
   targets: pass

.. list-table:: Flat timing of the top with every partition's routed netlist
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
   * - SS func
     - +43.9 ps
     - +9.5 ps
   * - SS shift
     - +202.7 ps
     - +9.5 ps
   * - FF func
     - +363.7 ps
     - +6.7 ps
   * - FF shift
     - +535.6 ps
     - +7.2 ps

The check_clock_slew row leaves ``signoff/pending``. One weakness: the rebuild rewrote the partitions' files with the
same content after their sign-off runs, so the checks found sign-off's parasitics older than the layouts and used the
layout tool's own extraction for the partitions (each log says so). The top's used sign-off's.
