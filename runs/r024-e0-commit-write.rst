r024: E0 ignores a write of CTRL.COMMIT = 1 while COMMIT reads 1
================================================================

In every revision a write of CTRL.COMMIT = 1 that completed while COMMIT still read 1 was taken by the
configuration crossing, held, and sent the held set a second time once the first commit's acknowledge fell. The
interface's register table gives such a write no effect (design review, row E0-6). E0 has not been released, so it
takes the mend, and A0 to D1 keep their RTL. This run made the mend, its test and planted fault, a new layout of
E0's top, and sign-off again of each level whose report the top reads. It ran in the working build at commits
1cce327 (RTL), 87c0ec8 (bench), 0ce9bce (planted fault), 0c29baf (tools) and 3f30e19 (retimed list). It is not a
release run.

Cause and mend
--------------

In ``rmi_config_cdc``, ``commit_pending <= commit_write || (commit_pending && !launch)`` took the write while
``commit_busy`` was 1. Behind ``RMI_REVISION_E0`` the write is taken only while ``commit_busy`` is 0, which covers a
commit pending, the resend after a core reset, and the request and acknowledge in flight. The CFG registers already
refuse writes while COMMIT reads 1, so no other write meets the same cause. Synthesis of E0's front end gave the same
netlist, byte for byte, since the crossing sits at the top. The top's netlist has 5,692 cells against 5,702 before.
Synthesis of A0's top from the changed tree gave its netlist of run r023 again, byte for byte (``b2336daf...``).

The tests
---------

``+test=e0_rules`` gains two checks. In the first, two writes of CTRL = 1 run back to back, the second finding
COMMIT at 1, and COMMIT must read 0 by 11 ``pclk`` periods after the first. In the second, a write of CTRL = 1
follows every CFG write that the commit refuses, and COMMIT must read 0 by 11 periods after the last of them, since
a write that lands just after COMMIT falls commits the set again, as the interface allows. Reads of CTRL run back to
back, each counted to the edge that ends its setup phase.

.. list-table:: COMMIT after the first write W and the last write L (simulator, seed 1)
   :header-rows: 1

   * - Case
     - E0's RTL before the mend
     - E0's RTL mended
   * - Two writes back to back
     - 1 at W+21, 0 first at W+23: fails
     - 0 at W+11: passes
   * - A write after each of 7 refused CFG writes
     - 0 at L+19 (W+47): fails
     - 0 at L+7 (W+35): passes

``make sim-e0-bad`` (E0's expectations on D1's RTL) now expects a sixth failure line, and passed::

   ERROR 232270.405 ns, cycle 232270: COMMIT read 1 21 pclk periods after a write of CTRL = 1 repeated while it read 1, expected 0 by 11
   sim-e0-bad: BENCH FAIL 17 errors, first: 300 READs through a commit accepted in 352 cycles, expected 300

The seventh planted fault, ``e0_commit_again``, puts the old line back, and sign-off's ``faults`` check saw
``+test=e0_rules`` fail on it (``COMMIT read 1 21 pclk periods after ...``), with the other six caught as before.
Every bench run of E0's configuration passed on the RTL and on the synthesized and routed netlists, and workload
and directed passed on A0's RTL.

Layout
------

The top's netlist renumbers most of its nets, so its layout was made afresh (``make layout-e0``) with the same flow,
settings and spares. The front end and D0's slices were kept, their stamps unchanged. The router ended with no
violations. The retimed list of the top changed in three registers, as the polarity choice now falls
(``make retimed REVISION=E0``): with the old list sign-off's ``rtl`` check matched 157 of 1,263 registers wrongly in
the first sign-off run, and with the new one it passed (``--only rtl``).

Sign-off
--------

The first run of the top, with ``--record``, passed every check but ``rtl``, as above, and ``levels``: the
reports of the front end and of D0's slice were older than the change to ``rtl/rmi_config_cdc.sv``, which their
bench runs compile. D0's slice and E0's front end were therefore signed off again, and then the top, each on its
own and with the release bars. The top's release run compared its figures with those that the first run had
written to ``runs/signoff.csv``, and every one agreed.

.. list-table:: E0 sign-off (mode func, ps)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Power at TT
   * - ``rmi_slice_d0``
     - SIGNOFF PASS, 29 passed, ``--release``
     - +84.2 / +132.6 / +157.1
     - +10.4 / +6.9 / +2.1
     - 18.96 mW
   * - ``rmi_frontend_e0``
     - SIGNOFF PASS, 28 passed, ``--release`` (20 minutes)
     - +34.5 / +91.3 / +121.6
     - +11.7 / +7.5 / +5.0
     - 16.18 mW
   * - ``rmi_top_e0``
     - SIGNOFF PASS, 31 passed, ``--release`` (25 minutes; levels, the seven faults and record included)
     - +93.0 / +217.1 / +279.9
     - +20.6 / +10.2 / +6.6
     - 98.25 mW, the design (before the mend 98.23 mW)

The top's worst setup end is the input ``opd_data[53]`` into the front end (+93.0 ps, +107.1 before); its worst
hold is ``u_write_xbar.lane_addr[37]`` to ``u_slice0/lane_addr[37]`` (+6.6 ps at FF).

The top's first run took 26 minutes, its rtl check on its own 74 seconds, and D0's slice 11 minutes.

``make checks-e0`` passed every check that it ran, on the flow's extraction as ``make signoff`` runs it: scan shift
and trace, clock slew, the clock across the hierarchy, flat timing, the four-state runs on the RTL and on the routed
netlists, the top's outline and pins against A0's, the retimed lists and the spares. ``make check-targets-e0``
passed. The flat top:

.. list-table:: Flat E0 top (ps)
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, func
     - +37.8
     - +11.0
   * - SS, shift
     - +225.3
     - +19.0
   * - FF, func
     - +275.3
     - +2.1
   * - FF, shift
     - +504.0
     - +4.4

.. list-table:: E0's top before and after the mend
   :header-rows: 1

   * - Figure
     - r023
     - r024
   * - Setup at SS
     - +107.1 ps
     - +93.0 ps
   * - Hold at FF
     - +6.0 ps
     - +6.6 ps
   * - Routed cells
     - 16,486
     - 16,414
   * - Spare cells
     - 703, 21.07%, within 38.50 um
     - 703, 21.12% of 3,329 logic cells, within 38.50 um
   * - Power of the design at TT
     - 98.23 mW
     - 98.25 mW

.. figure:: ../doc/images/rmi_top_e0_routed.png
   :width: 100%
   :alt: E0's top after routing, with its front end along the north edge and D0's four slices

   E0's top after routing, as ``make layout-e0`` draws it (``flow/picture.tcl``).

What was not run
----------------

- No release run, and no ``make signoff`` as a whole. The three configurations ran one at a time in the working
  build.
- The clock-slew check reads the top's worst clock slew at SS as 60.5 ps, at the clock buffer of spare cluster 17,
  over the top's build target of 55 ps, which it reports and does not judge, and within the 90 ps bar. Run r023 did
  not record this figure, so whether the new layout changed it is not known.
- The mutants check passed at every level, and its survivors are listed here. At the top it left two that run r004
  explains (``!hit_older`` in ``rmi_bank.sv``, the tail phase constant in ``rmi_fe_config.sv``). In the front end it
  left three that run r004 explains (``carry_mask[7]`` stuck at 0, the reset of a row's ``carry_valid`` lost,
  ``count == 19`` inverted), and one in E0's code that no earlier draw had reached: the reset value of
  ``start_small`` turned from 1 to 0. Reading the RTL, this one shows at no input. ``start_small`` keeps its reset
  value only until the first build after a reset ends, and until then the pending set is the reset one, with E = 0.
  A START in that time opens a block with no beats, and ``opd_ready`` then stays low through
  ``left_now > opd_ready`` whatever ``start_small`` holds. No test was added for it, and no proof was run.
