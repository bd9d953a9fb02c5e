r020: D0's top clock and D1's mapping
=====================================

Two of run r019's open items were worked in the working build: the hierarchy-clock miss of D0's top, and the
transition failures of D1's front end. These are trials, not the release run.

D0 top: spare flip-flops and the tree
-------------------------------------

The 37 spare flip-flops of the top were sinks of its clock tree. About 16 of them stand more than 50 um from any
register of the top, in the margins, the mid channel and the ends of the band. At the clock-tree stage 47 buffers
drove spare flip-flops alone and 17 leaves held nothing else (117 leaves against C0's 75). The tree's first split
followed these far branches, and the top's registers came out about 17 ps earlier than in C0. The partition feeds
are aimed at the top's mean, so ``u_slice1`` moved up onto the root net and still ended 37 ps off::

   FAIL 6550 register pairs across partition pins, worst skew 34.7 ps (u_write_xbar.clear$_SDFF_PN0_/CLK ->
        u_slice3/clear_q$_SDFF_PN0_/CLK), bar 30.0 ps, 4 pairs over the bar

The top now keeps its spare flip-flops off the clock while the tree is built, and hangs each on the nearest
free-running leaf after it (``spare_clock_reach``, ``spare_clock_span`` and ``spare_clock_buffer`` in the top's D0
settings): 14 join a leaf directly and 23 are fed through 34 BUFx8 buffers. Sign-off's clock check bounds skew
only between registers on port paths, and the spares lie on none, since their data pins are tied and their outputs
open. The partitions and the earlier steppings keep their code path. The top was laid out again from the clock-tree
stage, and the flat checks read its extracted layout with D0's partitions:

.. list-table:: D0's top before and after (FF unless stated)
   :header-rows: 1

   * - Figure
     - C0 (r016)
     - D0 (r019)
     - D0 now
   * - Worst top-to-slice pair (bar 30 ps)
     - 18.4 ps
     - 34.7 ps
     - 15.8 ps
   * - Worst pair across all partition pins at SS (bar 50 ps)
     - 32.1 ps
     - 49.8 ps
     - 28.8 ps
   * - Slice clock pins 0 / 1 / 2 / 3
     - 146.8 / 146.7 / 152.2 / 152.1 ps
     - 142.2 / 118.4 / 147.4 / 147.6 ps
     - 132.2 / 132.5 / 133.7 / 134.1 ps
   * - Top's registers, min / mean / max (skew)
     - 259.8 / 271.3 / 280.6 (20.7) ps
     - 237.1 / 251.5 / 264.7 (27.6) ps
     - 245.8 / 252.0 / 264.3 (18.5) ps
   * - Flat setup at SS, func / shift
     - +24.0 / +256.3 ps
     - +22.7 / +191.4 ps
     - +30.7 / +173.8 ps
   * - Flat hold at FF, func / shift
     - +2.3 / +7.1 ps
     - +2.1 / +4.4 ps
     - +2.1 / +4.4 ps
   * - Hold buffers at the top
     - 293
     - 150
     - 157

The check's own "top" row now also holds the chained spares, which arrive up to 331.5 ps at FF; the row above
counts the top's registers alone. Sign-off's clocks and timing groups on the new top (``--only clocks,timing``)
passed 8 of 8, with the worst clock slew 41.8 ps, setup +75.8 ps at SS and hold +5.6 ps at FF. At the flow's own
55 ps clock aim at SS the top's final report lists clock pins up to 56.7 ps, eight of them on chain buffers that
start on one leaf at the east end of the band. Sign-off's bar (60 ps at TT) and the project's clock-slew check
(90 ps at SS) pass them. The slice's D0 layout was rebuilt from the clock-tree stage with the changed scripts and
came out byte for byte as before (``final.def`` digest 05f61221).

Sign-off of the new top, and the project's D0 checks on it::

   SIGNOFF PASS rmi_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (24 minutes)
   hierarchy_clock: rmi_top flat at FF: 6550 register pairs across partition pins, worst skew -15.8 ps
        (u_slice3/rdo_data[3] -> u_read_xbar.rdx_data[131]), bar 30.0 ps: pass
   flat_timing: SS func setup +30.7 ps, FF func hold +2.1 ps: pass

.. list-table:: rmi_top_d0 (sign-off, mode func) against run r019
   :header-rows: 1

   * - Figure
     - r019
     - r020
   * - Setup SS / TT / FF
     - +85.1 / +203.5 / +273.7 ps
     - +75.8 / +199.7 / +272.0 ps
   * - Hold SS / TT / FF
     - +20.9 / +10.3 / +7.2 ps
     - +20.1 / +10.1 / +5.6 ps
   * - Power at TT, design
     - 98.13 mW
     - 98.04 mW
   * - Wire length
     - 443,356 um
     - 442,907 um

D1 front end: mapping and placement of the patch
------------------------------------------------

Run r019 mapped the whole patch with one master set and gave each gate the nearest free spare of its master. That
took 192 of the 207 NAND2 spares, so gates stood up to 47.5 um from their registers, every lane spread over many
clusters, and the patch's nets added up to 15,425 um of half perimeter. Sign-off read 681 pins over the 90 ps limit.

The change is now mapped and placed as follows (specification, section "Change D1"):

- Synthesis maps the patch on every spare master, then again without each master that a mapping used, up to three
  masters out: 14 mappings, each checked against the patch by truth table. The 64 lanes' cones share no gate, so a
  lane may take its cone from any mapping, with or without a spare BUFx2 in front of its register (1,536 variants).
- Each patch net is weighed by its half perimeter against its driver's reach, the wire at which the first layouts
  showed the driver reaching the limit (``eco/d1_reach.tsv``): 16 um for an x1 spare, 12 um for NOR3, 28 um for the
  spare BUFx2, and for tapped nets, whose present pins count too, 38 um behind a BUFx2, 40 um behind an x2 inverter
  and 55 to 65 um behind larger buffers.
- The lanes negotiate the spares: a lane pays for a spare that another holds now and for one that was contested in
  earlier rounds, the price rising by a third a round, for up to 40 rounds. Lanes still sharing a spare are then
  placed on free spares, and the twelve costliest lanes try their eight nearest neighbours' spares in pairs.
- Inputs are tapped only on nets that a buffer or an inverter of x2 or more drives, ahead of the hold buffers. Six
  ports (``rdx_data[286]``, ``[288]``, ``[290]``, ``[397]``, ``[398]`` and ``[401]``) offer nothing but a hold
  buffer or an x1 inverter, and take the shortest of those nets.
- Each changed register's own bit reaches it through one patch gate, and read -3.0 ps of hold at FF in a trial that
  tapped it ahead of the hold buffers. It is now taken from the net that the register reads, behind its hold
  buffers, which then drive that gate alone.

Trials, each routed in full on D0's front end and timed on sign-off's extraction by the layout tool (pins over
90 ps at SS, in mode func):

.. list-table:: D1 front-end trials
   :header-rows: 1

   * - Trial
     - Spares used
     - Pins over 90 ps
     - Worst (ps)
     - Patch hold at FF (ps)
   * - r019, taps behind the hold buffers (signed off)
     - 384
     - 681
     - 355.7
     - +28.1
   * - r019, taps ahead of the hold buffers
     - 442
     - 126
     - not kept
     - +5.9
   * - negotiated, taps ahead of the hold buffers
     - 438
     - 89
     - 260.4
     - -0.3
   * - with the taps' present wire counted
     - 477
     - 27 (clock pins at the flow's 45 ps aim left out)
     - 113.0
     - -3.0
   * - own bit behind the hold buffers, excess weighed by driver
     - 477
     - 9
     - 110.9
     - +7.6

The last trial was signed off (``signoff run signoff/rmi_frontend_d1.toml --record``, 27 minutes)::

   FAIL  electrical   11 of 13 items passed, 328 s
           fail slew/func/SS: 9 pins over; worst spare_12_nand2_1/A 0.1109 ns (at most 0.09), hold86091/Y 0.1105 ns (at most 0.09)
           fail slew/shift/SS: 9 pins over; worst spare_12_nand2_1/A 0.1109 ns (at most 0.09), hold86091/Y 0.1105 ns (at most 0.09)
   SIGNOFF FAIL rmi_frontend_d1 (not signed off): 28 passed; failed: electrical; not applicable: macros, antenna, rebuilt, levels, record

Every other check passed, frozen included. Setup is +29.5 ps at SS and hold +4.6 ps at FF for the whole front end,
and power 16.09 mW. Sign-off's transition figures equal the layout tool's pin for pin, so the flow's own report
(``reports/slew_over.tsv``, touched nets over 85 ps) predicts sign-off's verdict.

Three further trials moved the count between 8 and 11 pins and did not clear it: tighter reaches (10 pins, worst
125.7 ps), a choice of taps by the wire that a branch adds against the driver's reach (11 pins, 109.8 ps), and a
repair round that placed the lanes on the listed nets again on the spares that no other lane held (16 nets, up to
202 ps, since the free spares lay further away). The repair round and the tap choice were not kept.

What limits it
^^^^^^^^^^^^^^

The nine pins of the signed-off trial sit on three kinds of net, and the other trials' worst pins on the same kinds:

- A changed register's own bit behind its hold buffers. ``hold86091`` (an HB4xp67) reads 110.5 ps and drives the
  patch gate on ``spare_12_nand2_1`` 110.9 ps, since no cluster lies near enough that register. Ahead of the hold
  buffers that bit passes a single gate and misses hold at FF.
- Ports whose every net is weak or already long. ``rdx_data[286]`` enters through an HB2xp67 that already drives
  17 um to an INVx1, and its branch read 107.7 to 125.7 ps in the other trials. ``spare_34_nor2_1/B`` (99.5 ps)
  hangs on a BUFx3 port-buffer net that runs from the port to its register.
- The crowded top edge of the result registers. Five pins (up to 95.4 ps) lie on clusters 55 and 56, which hold
  17 gates of lanes 23, 26, 27 and 28 between them.

Some lanes also stand far from their ports: ``res_data[224]`` (lane 28) is at (143, 47) um and its bits arrive at
(188, 1) um, 91 um apart, more than a tap's reach and one spare BUFx2's together. The weak and long nets would need a
repeater where D0 has no spare cell. The own bit could instead be taken ahead of its hold buffers, with a spare
BUFx2 in its lane carrying the hold, which the placement does not yet weigh; that is the next attempt. The crowded
edge needs more spares near the result registers than the plan's even grid gives. The spare plan was fixed before the change and is not reshaped for it.

The committed scripts rebuild the signed-off layout exactly: ``make eco-d1`` from the committed files gave a
``final.def`` equal to the one signed off (digest 40b3c12e).

D1 top
------

The top's D1 was applied again on the new D0 top with the front end's new views. It rewired the two revision bits'
tie cells, moved no cell and rerouted 2 nets::

   SIGNOFF FAIL rmi_top_d1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record (28 minutes)
           fail rmi_frontend: build/signoff/rmi_frontend_d1/report.json says FAIL

Frozen, equivalence, rtl and the four faults passed. Setup is +75.5 / +199.2 / +271.4 ps and hold +20.1 / +10.1 /
+5.6 ps at SS / TT / FF, and power 98.13 mW for the design. The three D1 sign-off runs and the new D0 top wrote their
figures to ``runs/signoff.csv`` (``--record``).

``make checks-d1`` read the D1 hierarchy (D0's slice, D1's front end and top) flat on sign-off's parasitics:
setup +29.5 ps at SS and hold +2.1 ps at FF in mode func (+174.2 ps and +19.0 ps at SS in mode shift), and the
hierarchy-clock check's worst pair 15.8 ps at FF. Its targets check passed every D1 target that it measures::

   ok   d1_setup           rmi_frontend: setup slack at SS +29.5 ps, D1 limit +20 ps
   ok   d1_setup           flat hierarchy: setup slack at SS +29.5 ps, D1 limit +20 ps
   ok   d1_hold            rmi_frontend: hold slack at FF +4.6 ps, D1 limit +0 ps
   ok   d1_hold            flat hierarchy: hold slack at FF +2.1 ps, D1 limit +0 ps

The other checks of ``make checks-d1`` passed as well: scan trace, clock slew at every level and corner, four-state
runs on the RTL and the routed netlists, outline and pins, the retimed lists and the spares. ``check-d1-slices`` and
``check-d1-lef`` were stopped inside that run, because in the working build their prerequisites would have started
D0's front end again from its final stage (its stage digests changed with the clock-tree scripts). Run on their own
with D0's files held, both passed: the top's slice views and the front end's LEF are D0's, byte for byte.

What failed or was left unchecked
---------------------------------

- D1's front end fails sign-off's transition limit on nine pins, and D1's top fails ``levels`` because of it. The
  item is listed in ``signoff/pending``.
- These are trial runs in the working build, one configuration at a time. The clean-checkout release run over A0 to
  D1 was not made.
- The D0 top was laid out again only from the clock-tree stage; its earlier stages and both partitions are r019's.
