Taormina-RMI design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. Rows DR-1 to DR-12 come from that review. A
second review of the plan, made the same way, gave rows R2-1 to R2-4. Every
case held for the plan as written, and the plan was changed as stated. No
requirement was eased. Rows C0-1 to C0-5 are the risks of the C0 stepping
(see the specification, section "Stepping C0"), each with the check or run that
covers it. Rows E0-1 to E0-6 are faults of the RTL against the interface
specification, found after release 1.1 and mended in E0. Tests are named by the
testbench's ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A block's last beat is accepted at one edge and a READ at the next. The
       READ must wait about ten edges for the write to reach its SRAM and
       returns 10 to 13 cycles after acceptance, against a limit of 8. A
       registered ``cmd_ready`` cannot look at ``cmd_op``, and a combinational
       one would have only 70 ps from pin to pin.
     - serious
     - Every operand beat is a write, and the command port carries START and
       READ only. ``cmd_ready`` is a register held low while any write word is
       queued, carried or in flight, so a READ starts only after its writes.
       A command accepted with a beat at one edge takes effect first.
     - ``+test=workload`` (READ at the first allowed cycle after a block,
       read latency), ``+test=directed``
   * - DR-2
     - START with clear swept all banks for 128 cycles. BG1 with Zc = 384 and
       E = 25,344 (396 beats) then sustains 25,344 / 524 = 48.4 LLRs per cycle
       with no conflicts, and 56 needs E of at least 57,344 per cleared block.
       A READ just after START could also meet the sweep.
     - serious
     - Lazy clearing. Each bank keeps a written bit per row, START with clear
       resets them all in one cycle, and an unwritten row combines with and
       reads as the clear pattern.
     - ``+test=workload`` (sustained throughput), ``+test=directed`` (READ
       right after START with clear, filler never written, HARQ START without
       clear)
   * - DR-3
     - With swz(r) = r[2:0], a READ of word 124 puts words 124 and 128 in bank
       4 of slice 0, and 224 of the 4,096 READ addresses need two cycles on
       one read port. The fold r[2:0] XOR r[5:3] leaves 112, and w[7:5]
       collides at the wrap (READ of word 4,092).
     - serious
     - The swizzle must satisfy swz(r) XOR swz(r+1 mod 128) != 7, which the
       Gray code of r[2:0] does. It is checked over all 4,096 READ addresses
       before the crossbar RTL.
     - The cycle model's swizzle check, ``+test=directed`` (READs at every
       32-word boundary and at the wrap)
   * - DR-4
     - A front-end strip of 270 x 19 um allows 2,565 um2 of cells at 50%, but
       its 4,400 scan flops alone take 1,600 um2, which leaves 0.05 um2 for
       each other cell, less than the smallest usable gate.
     - serious
     - The strip is sized from area to about 285 x 25 um and the die to about
       295 x 228 um, both set from the first synthesis. Utilization is defined
       over the core less macros and halos and measured by the project's
       script.
     - The floorplan check in CI, global-route overflow of the strip
   * - DR-5
     - A clock tree built to 90 ps at SS gives about 60 to 67 ps at TT,
       because wire slew does not shrink at TT in ASAP7, and sign-off's 60 ps
       clock-pin slew at the typical corner fails. B0 cannot change the tree.
     - serious
     - The tree is built from the start to both limits, with the typical one
       binding. Long tree wires read nearly the same slew at TT as at SS, so
       the top's tree is built to 55 ps at SS and the front end's to 45 ps by
       the layout tool's estimate, which reads its long branch wires low. The
       slice's short tree wires read well below their SS slew at TT, and its
       tree is built to 80 ps at SS (65 ps from C0).
     - The sign-off clocks check at every level, the project's clock-slew
       script at each corner and mode (runs r009, r010 and r011)
   * - DR-6
     - With a registered ``opd_ready`` and four or five stages ahead of the
       queues, accepting a beat only when every queue can take it must reserve
       an entry for each beat in flight. Depth 3 then gives 27.5 LLRs per
       cycle with no conflicts at all.
     - serious
     - The stages from the operand register to the queues advance together on
       one enable, with a skid register behind the port register, so the
       queues absorb bank conflicts only.
     - ``+test=peak``
   * - DR-7
     - At Qm = 6 with every row word-aligned, successive beats give 6, 6 and
       12 complete words. With rows tied to lanes, four rows share single
       lanes and each needs 4 words per 3 beats, which caps Qm = 6 at 48 LLRs
       per cycle without conflicts.
     - serious
     - Complete words are dealt to the eight queues, least occupied first, and
       a queue takes up to two words a cycle. No row is tied to a queue.
     - ``+test=workload``, ``+test=directed`` (Qm = 6 with aligned and
       unaligned rows)
   * - DR-8
     - With E = 1,000 and Qm = 8, row 1 carries a partial word (positions 128
       to 132) into the next beat. A READ waits for all writes, the partial
       word waits for a beat that the core will not send, and the slot
       deadlocks.
     - serious
     - A carried partial word is written out in any cycle in which no beat is
       accepted, so one word can take two masked writes.
     - ``+test=directed`` (block cut short and block ending mid-word, each
       followed by READ and START)
   * - DR-9
     - Partitions reset synchronously, so ``cmd_ready`` stays high for one or
       two edges after ``rst_n`` falls, and a command is accepted and then lost
       in the reset. ``apb_pready`` does the same on ``presetn``.
     - serious
     - Each ready register falls before the logic behind it enters reset and
       rises after it has left, so no port accepts a transfer while its logic
       is in reset. Transfers accepted in the few cycles before ready falls are
       discarded, as the interface specifies. The plan's first fix, an
       asynchronous gate on ready, was replaced (R2-3).
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - DR-10
     - A core reset alone after a commit returns the core's set to reset
       values (Qm = 0, Ncb = 0), the APB side does not resend it, and the next
       START runs on an undefined set.
     - serious
     - The APB side resends the held set when the core domain leaves reset.
       START checks the set, and a rejected START sets STATUS.err_cfg and drops
       that block's beats.
     - ``+test=config``
   * - DR-11
     - A START issued 3 ns after a commit at a ``pclk`` edge finds the commit
       still in the synchronizer and takes the previous set.
     - minor
     - COMMIT reads 1 until the core domain has taken the set, and software
       waits for it to clear. A START before that uses the previous pending
       set or the new one, whole, as the interface specifies.
     - ``+test=config``
   * - DR-12
     - 155 SRAM signal pins at the PDK abstract's 0.144 um pitch need 22.3 um,
       more than the 21.6 um edge.
     - minor
     - The generated LEF places the pins at 0.096 um or less.
     - The sign-off macros check on the generated LEF
   * - R2-1
     - Block A's last beat has been accepted and its words are draining. The
       core offers START for block B and B's first beat together.
       ``cmd_ready`` is low for A's words, but ``opd_ready`` is high, so B's
       beat is taken as data beyond A's E, and START waits while more of B is
       consumed.
     - serious
     - ``opd_ready`` is low after reset and from a block's last beat until the
       next START is accepted. After a rejected START, ceil(E/64) beats are
       accepted and dropped, and ``opd_ready`` is low again after them.
     - ``+test=directed``
   * - R2-2
     - Block A has filler at positions 1,000 to 1,099, so word 126 is never
       written and a READ builds it from the configured range. Software
       commits block B's set (filler at 3,000 to 3,099) while A awaits
       read-out, and the READ of word 126 returns zeros instead of +127. A
       commit that lands while A streams makes its rows wrap at B's Ncb.
     - serious
     - A committed set is held as the pending set in the core domain and
       becomes the active set only at START, in command order with READs.
     - ``+test=directed``
   * - R2-3
     - ``rst_n`` is asserted alone in mid-traffic while the core runs on.
       The asynchronous gate passes its fall straight to ``opd_ready`` and
       ``cmd_ready``, inside the setup window of the core's flops, which can
       then disagree on whether a beat was taken or go metastable.
       ``apb_pready`` does the same on ``presetn``. Static timing does not see
       the path and zero-delay simulation shows a clean value.
     - serious
     - Both edges of each reset are synchronized, with no asynchronous path to
       any output. The ready registers are cleared first, the logic behind
       them enters reset at least one cycle later, and on release ready rises
       at least one cycle after the logic.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - R2-4
     - After a commit that software has seen clear, ``rst_n`` is pulsed alone.
       ``cmd_ready`` rises a few ``clk`` cycles after release, but the APB side
       resends the set only after 10 to 20 ns, so a START in the 15 to 25
       cycles between meets reset values, fails the check and the block is
       dropped, although software followed the rules.
     - serious
     - COMMIT reads 1 from the detection of a core reset until the resent set
       has been taken. The minimum ``rst_n`` length (4 ``pclk`` plus 8 ``clk``
       periods) includes the detection time, and software polls COMMIT after
       every core reset.
     - ``+test=reset_core``, ``+test=reset_both``
   * - C0-1
     - A partition's minimum input budget is set above what the top gives at
       FF. The partition then leaves out hold padding that the top does not
       make up, and a path from a top register into the partition misses hold
       at FF by up to the excess.
     - serious
     - Each budget is what B0's flat top gives at FF less 15 ps, never above
       the figure measured. Flat timing of the whole C0 hierarchy at FF with
       10 ps of uncertainty proves them.
     - ``check-flat-timing`` in ``make checks-c0``;
       ``check-flat-timing-budget-bad`` (the front end laid out with the
       ``opd_data`` minimum raised by 150 ps); ``check-budgets``
   * - C0-2
     - A register that stores its complement is reset to the complement of
       the RTL's value, or shifts an inverted value, and an output or control
       comes out unknown or wrong after reset or after a scan load.
     - serious
     - Synthesis chooses the polarities and keeps the reset values, the
       equivalence checker proves each synthesized level equal to the RTL, and
       the scan trace counts the inversions of each chain.
     - ``equiv-NAME`` with ``SYNTH_REVISION=C0``; sign-off's ``equiv`` and
       ``rtl``; the four-state runs on the routed netlists (``+test=xprop``,
       ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``);
       ``check-scan-shift`` in ``make checks-c0``
   * - C0-3
     - In functional mode a scan output shows the last flop of its chain,
       which no reset clears, where the RTL ties it to 0, so the four-state
       run sees an unknown output after reset.
     - minor
     - C0's top holds each ``scan_out`` low unless ``test_mode`` is 1.
     - ``+test=xprop`` on the routed netlists; ``check-scan-shift`` of the top
   * - C0-4
     - A change of a shared flow script, made for C0, changes A0's or B0's
       released layout, which has taped out.
     - serious
     - Every C0 setting is off by default and set in ``flow/c0/``; A0 and B0
       are rebuilt and their DEFs compared with release 1.0's digests.
     - ``check-release-layouts`` in ``make checks`` and ``make checks-b0``;
       ``check-release-layouts-bad``
   * - C0-5
     - The repair rounds on the routed layout's extraction route changed nets
       again, and the router leads a neighbour round a detour or keeps a split
       net's old wire, so that a net under the slew limit before a round is
       over it after (137.8 ps and 148.7 ps on top nets in the trials), or the
       smaller hold margins leave a path under hold at sign-off.
     - serious
     - The wires of nets on changed cells are taken up, and the rounds go on
       until one finds nothing to repair on the extraction of the last
       routes, which uses sign-off's engine and rules. The gated scan
       outputs' test-mode input may come through repair's buffers, which the
       scan trace follows.
     - sign-off's ``electrical`` and ``slack`` on every C0 level (run r015
       and the release run); ``check-scan-shift`` of the top and its gate
       fault in ``check-scan-shift-bad``
   * - D0-1
     - Spare cells are too few, of the wrong kinds or too far from the logic
       that a late fix changes, so that a metal-only change cannot be mapped,
       or its gates' wires cost the setup of the changed paths.
     - serious
     - Clusters of 19 spare cells of common kinds stand on a grid over every
       level's rows, at least 3% of each level's logic cells and within a
       stated distance of every cell. The mapping maps the patch again
       without a master that runs short.
     - ``check-spares`` in ``make checks-d0``; ``check-spares-bad`` (the
       clusters of one area taken out); ``reports/patch.rpt`` of each D1
       level, with the spares used and left
   * - D0-2
     - Repair merges the two tie cells of a revision bit or drops the open
       one, or a spare gate or its tie cells are taken for repair, so that
       metal alone can no longer change the bit or use the spare.
     - serious
     - The revision cells are under dont_touch from the floorplan, and the
       spare gates, their tie cells and tie nets from their placement. The
       placement of the spares stops on a pair that lacks a cell.
     - the clock-tree stage's ``reports/spares.rpt``; sign-off's ``frozen``
       on D1 (base layers held against D0)
   * - D0-3
     - A spare flip-flop enters a scan chain, stops the tree builder or leaves
       its clock pin unconnected, so that the chains or the tree break.
     - minor
     - Spare flip-flops are placed after scan stitching and before the tree,
       with their clock on the level's clock net and no dont_touch. The scan
       trace counts them apart.
     - ``check-scan-shift`` in ``make checks-d0``; sign-off's ``clocks``
   * - D1-1
     - The patch changes more than the read-out, or a register of D1's
       synthesis stores the other polarity than D0's, so that the change
       reaches registers that D1 does not change.
     - serious
     - D1 is synthesized with D0's choices, and the changed registers are
       found by function over the same leaves, with a truth table for small
       cones.
     - ``eco-cones-bad``; sign-off's ``equiv`` against D1's synthesis and
       ``rtl`` against D1's RTL
   * - D1-2
     - The metal change moves or resizes a cell, or the router's new wires
       break a rule or the timing of the changed paths, so that D1 is no
       metal-only change or misses hold on the new paths.
     - serious
     - The change stops on any added, moved or resized cell. Inputs are
       tapped ahead of the hold buffers, on nets that a buffer or an inverter
       of x2 or more drives, and the patch meets each changed register ahead
       of the hold buffers that lead to it alone, so every new path passes
       them. Each patch net is weighed against its driver's reach, and after
       the route every touched net over 85 ps gets a spare repeater and is
       routed again; none was left over 85 ps in run r021.
     - sign-off's ``frozen`` (base layers, pins, pin order, outline and clock
       tree held against D0), ``slack`` and ``routing`` on D1;
       ``check-d1-slices``, ``check-d1-lef``
   * - D1-3
     - The bench accepts either value for a stored -128, so a D1 that still
       returns -128, or a D0 that returns -127, passes.
     - serious
     - The reference maps -128 to -127 at READ only under D1's define, and a
       directed run reaches -128 in three ways and checks every lane.
     - ``+test=extremes``; ``sim-extremes-bad`` (D1's expectations on D0's
       RTL, run r017); the faults of ``signoff/rmi_top_d1.faults.toml``
   * - E0-1
     - A commit while READs stream back to back, or the resend after a core
       reset with a set held, holds ``cmd_ready`` low for the 52 cycles of the
       build with no write pending, so 300 READs take 352 cycles.
     - serious
     - The front end builds the set beside the pending set and loads it whole
       at one edge, and ``cmd_ready`` no longer waits for the build.
     - ``+test=e0_rules``; ``sim-e0-bad`` (E0's expectations on D1's RTL,
       run r023); the faults of ``signoff/rmi_top_e0.faults.toml``
   * - E0-2
     - With a one-beat set pending, every accepted command lowers ``opd_ready``
       as a START of a one-beat block would, so no beat enters while READs
       stream.
     - minor
     - The term counts only an accepted START.
     - as E0-1
   * - E0-3
     - A START accepted in the first cycle that ``cmd_ready`` is high after a
       saturating block clears SAT_EVENTS one edge before the last word's
       saturation count is added, so the new block reads 1.
     - minor
     - The clear comes one edge later. The other counters were checked against
       the same order.
     - as E0-1
   * - E0-4
     - A rejected set with fstart + flen above 65,535 loses bit 16 of the end
       of its clear pattern, and positions from fstart on read 0.
     - minor
     - The end is held at 32,768.
     - as E0-1
   * - E0-5
     - A core reset reloads the status snapshot while the APB side may be
       copying it, so a status read during the reset can return cleared or
       mixed counts.
     - serious
     - The snapshot is not captured while the core domain is in reset.
     - as E0-1; 40 core resets of 2 us in ``+test=e0_rules``
   * - E0-6
     - A write of CTRL.COMMIT = 1 while COMMIT reads 1 is held and commits the
       set a second time once the first commit ends, so COMMIT reads 1 up to
       22 ``pclk`` periods after the first write in place of 11, and before E0
       a second build holds ``cmd_ready`` low.
     - minor
     - The write is taken only while COMMIT reads 0.
     - as E0-1
