r023: stepping E0, five RTL mends, and sustained throughput counted with the drain
==================================================================================

Five faults of the RTL against the interface specification were found after release 1.1, none of which loses or
corrupts buffer data (design review, rows E0-1 to E0-5). A0 to D1 keep their RTL, so the mends go into a new
full-layer stepping, E0, which carries D1's change as well. This run made the mends, the tests that show them, E0's
layouts and sign-off, and the testbench's count of sustained throughput that the specification defines. It ran in
the working build at commits a3acbec (RTL), 82eefbc and 00bbdf3 (bench), 2fdd0f2 and 5c1c520 (tools) and 5fc47ed
(E0's make, configurations and checks). It is not a release run.

The RTL
-------

The mends stand behind ``RMI_REVISION_E0``; without the define the RTL preprocesses to what it was. Synthesis of A0's
front end and top from the changed tree gave the same netlists, byte for byte, as from commit a528487
(``6fe697d5...`` and ``b2336daf...``), and A0's rebuilt layouts matched release 1.0's digests
(``check-release-layouts``: ``rmi_slice`` 6b6c6071, ``rmi_frontend`` 73b7053a, ``rmi_top`` 707da78d).

.. list-table:: E0's mends
   :header-rows: 1

   * - Fault (D1)
     - Mend (E0)
     - Cost
   * - A commit or the resend after a core reset holds ``cmd_ready`` low for the 52 cycles of the set's build
     - The set is built in registers of its own and loaded whole at the edge that samples ``cfg_done``; ``cmd_ready``
       no longer waits for the build
     - 157 flip-flops in the front end (7,340 to 7,497)
   * - Every accepted command lowers ``opd_ready`` when the pending set has one beat
     - The term counts only an accepted START
     - one gate
   * - SAT_EVENTS of a block started in the first cycle allowed counts the last saturation of the block before
     - The clear comes 5 edges after ``st_start`` in place of 4
     - one flip-flop at the top
   * - The clear pattern of a rejected set drops bit 16 of fstart + flen
     - The end is held at 32,768
     - a comparator
   * - A core reset captures the status snapshot again while the APB side may copy it
     - Capture is held off in reset
     - one gate

Reading the top's ``cfg_*`` straight into the division steps, a first trial, left ``cfg_k0`` to ``u_config.q`` at
-111.8 ps on the synthesis estimate against the front end's 250 ps input budget, so the build still reads the set
from registers loaded two cycles after ``cfg_load``. The other status counts were checked against the START's edge
(LLR_COUNT and BEAT_COUNT land by the START's edge, STALL_CYCLES at the edge after it where the clear wins,
CONFLICT_CYCLES three edges before the clear) and need no change. No other truncation of fend or of fstart + flen
is reached by a legal set, and the configuration crossing's core-side capture is read only by logic that is in
reset at the same edges.

The tests
---------

``+test=e0_rules`` checks the five rules in one run under E0's define. With E0's expectations on D1's RTL it fails
on each of them (``make sim-e0-bad``, simulator, seed 1)::

   ERROR ... 300 READs through a commit accepted in 352 cycles, expected 300
   ERROR ... 300 READs after a core reset with a set held accepted in 352 cycles, expected 300
   ERROR ... beat offered beside back-to-back READs with a 1-beat set pending taken 41 edges after its offer, expected 1
   ERROR ... SAT_EVENTS 1 for a block of zeros started after a saturating block, expected 0
   ERROR ... BEAT_COUNT 0 during a core reset, expected 20 from before it
   ERROR ... READ w 4095 lane 7 (position 32767): got 0, expected 90..90
   sim-e0-bad: BENCH FAIL 15 errors, first: 300 READs through a commit accepted in 352 cycles, expected 300

SAT_EVENTS failed after 33 of 96 blocks and BEAT_COUNT in 8 of 40 core resets. On E0's RTL the run passes. The six
planted faults of ``signoff/rmi_top_e0.faults.toml`` put each mend back as D1 has it, and E0's ID back to D1's, and
sign-off's ``faults`` check saw the bench fail on every one (``signoff run signoff/rmi_top_e0.toml --only
design,bench,faults``: 3 passed). Every existing bench run passed on A0's, D0's, D1's and E0's RTL, and
``+test=e0_rules`` fails as not applicable without E0's define.

Sustained throughput
--------------------

The workload run used to count each block from the cycle in which its START was offered, which came after the
READs of the block before, so the drain of the write pipeline before each START passed unseen. The count now
follows the specification: from the cycle after the previous block's last accepted beat, in which the START is
offered, to the block's own last accepted beat, with the set committed during the block before. A commit takes
longer than the shortest blocks, so the beats wait until the next set is pending and that wait is taken off the
count, which leaves it as it would be with the beats offered from the START's cycle (blocks 0, 4 and 9 gave 146,
328 and 535 cycles both ways).

.. list-table:: Sustained LLRs per cycle over 123,296 LLRs, the same on A0's, D1's and E0's RTL
   :header-rows: 1

   * - Queue depth
     - Before (START after the READs)
     - Now (drain counted)
     - Floor
   * - 2
     - 50.43
     - 48.91 (2,521 cycles)
     - 52
   * - 3, as built
     - 58.16
     - 56.25 (2,192 cycles)
     - 56
   * - 4
     - 58.02
     - 56.02 (2,201 cycles)
     - 56

Depths 2 and 4 ran on copies of the RTL with ``QUEUE_DEPTH`` changed. The issue's own measurement gave 2,144 cycles
(57.51); 48 of the bench's cycles more are likely STARTs there that waited for a commit and so hid their block's
drain, which an early version of this count showed on two blocks. The figure stays over 56 at the built depth.

The throughput pass first ran inside ``+test=workload``, and A0's front end then read 16.74 mW in place of its
recorded 15.85 mW, because sign-off's power takes the activity of that whole run. The pass moved to the end of
``+test=peak``, and ``+test=workload`` is again the READ pass alone: ``signoff run signoff/rmi_frontend.toml --only
bench,power,record`` then read 15.852 mW and passed every figure but the new throughput, which the bench figures of
the fourteen earlier configurations took by ``--only bench --record``.

E0's layouts
------------

E0's front end and top were laid out by the make of ``layout-e0`` with D0's flow and settings, beside D0's slice,
which was built by ``layout-d0-slice`` first. The flow's own last reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Worst setup end
   * - ``rmi_frontend``
     - +32.4
     - +5.1
     - ``u_config.build_last_lengths[6]``
   * - ``rmi_top``
     - +106.4
     - +6.0
     -

Sign-off of E0, each configuration run on its own with ``--record`` in the working build, D0's slice signed off
first on this machine (``signoff run signoff/rmi_slice_d0.toml``: SIGNOFF PASS, 29 passed, its record check
passed against ``runs/signoff.csv``):

.. list-table:: E0 sign-off (mode func, ps)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Power at TT
   * - ``rmi_frontend_e0``
     - SIGNOFF PASS, 27 passed
     - +34.5 / +91.3 / +121.6
     - +11.7 / +7.5 / +5.0
     - 16.18 mW (D0 16.00 mW)
   * - ``rmi_top_e0``
     - SIGNOFF PASS, 30 passed (levels and the six faults included)
     - +107.1 / +222.0 / +278.9
     - +21.5 / +12.0 / +6.0
     - 98.23 mW, the design (D0 98.04 mW)

The front end's worst setup ends are ``st_llrs[12]`` from ``scan_in[0]`` (+34.5 ps) and the new paths from the
pending set's rows to the row generators at START (``u_config.pending_before[1]`` to
``g_row[1].u_row.boundary[15]``, +37.8 ps); its worst hold is ``g_row[5].u_row.carry_data[0]`` to
``u_deal.slot[520]`` (+5.0 ps at FF). ``make check-targets-e0`` passed: setup +84.2 (D0's slice), +34.5, +107.1 and
flat +37.8 ps against +20 ps, hold +2.1, +5.0, +6.0 and flat +2.1 ps against 0, SLVT 10.0% at the top, IR drop
1.75% summed.

Both were then run again with ``--release`` on the same layouts, the front end first: ``rmi_frontend_e0`` SIGNOFF
PASS, 28 passed (18 minutes), and ``rmi_top_e0`` SIGNOFF PASS, 31 passed (23 minutes). Each report says
``release: true``, and both record checks passed against the rows written above.

.. figure:: ../doc/images/rmi_top_e0_routed.png
   :width: 100%
   :alt: E0's top after routing, with its front end along the north edge and D0's four slices

   E0's top after routing, as ``make layout-e0`` draws it (``flow/picture.tcl``). The front end's own picture
   is ``doc/images/rmi_frontend_e0_routed.png``.

``make checks-e0`` (on the flow's extraction, as ``make signoff`` runs it) passed every check that it ran: scan shift
and trace at every level, clock slew, the clock across the hierarchy, flat timing, the four-state runs on the RTL and
on E0's routed netlists with E0's defines, the top's outline and pins against A0's, the retimed lists, and the
spares of the front end (1,311 cells, 3.95% of its logic cells, every cell within 15.34 um of a cluster, limit
17 um) and the top (703, 21.07%, 38.50 um, limit 45 um). The flat top:

.. list-table:: Flat E0 top
   :header-rows: 1

   * - Corner and mode
     - Setup (ps)
     - Hold (ps)
   * - SS, func
     - +37.8
     - +11.0
   * - SS, shift
     - +258.8
     - +19.0
   * - FF, func
     - +277.8
     - +2.1
   * - FF, shift
     - +530.5
     - +4.4

The front end's first sign-off run failed on ``record`` alone, since ``runs/signoff.csv`` had no row for it yet, and
the top's first failed on ``levels``, ``power`` and ``ir`` alone, since this machine had no report of D0's slice yet.
Both were run again as below.

The interface's figures
-----------------------

The figures that the interface now gives were derived from the RTL, edge by edge, and each was reached or
bounded in a scratch simulation outside the project: ``cmd_ready`` rises at most 159 cycles after the last accepted
beat (155 reached at Qm 4), ``opd_ready`` is low for at most 89 cycles at a time (77 reached, at Qm 6), STATUS.busy
reads 1 for at most 5 cycles while ``cmd_ready`` is high (5 on every complete block), and COMMIT clears at most 11
``pclk`` periods after its write and 23 after ``rst_n`` rises with a set held (11, 13 and 22 reached). One Qm 6 set
(E = 1,512, k0 = 16,172, Ncb = 32,768) with every beat's words in distinct banks and no split run gave
CONFLICT_CYCLES = 1, so the interface's rule for 0 excludes Qm 6. The same work found that a write of CTRL.COMMIT
= 1 while COMMIT reads 1 commits the set a second time, against the register table's "No effect"; it is listed as
open in the README and not mended here.

What was not run
----------------

- No release run, and no ``make signoff`` as a whole. E0's configurations ran one at a time in the working build,
  with and without the release bars.
- B0, C0 and D0's front end and top were not rebuilt on this machine, and their configurations took only the new
  bench figures (``--only bench --record``). A0's front end took the bench, power and record checks.
- D1 was not built. It is no longer part of ``make signoff``.
