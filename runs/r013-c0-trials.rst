r013: C0 trials, buffers and inverters at their causes
=====================================================

C0 is laid out afresh from the frozen RTL at B0's values (hold uncertainty 10 ps, maximum transition 90 ps) in
``build/c0``. Each trial below was judged at placement or global route on the levels that it touched, and the next
one took every change that the reading justified. The trials ran in scratch folders (``build/c0x`` to ``build/c0t``)
and the last one in ``build/c0``. Cell counts are ``make cell-classes`` on the routed netlists, taps, fillers and
decaps left out, with the slice counted four times.

Causes found
------------

- Placement repair. Timing-driven global placement kept the buffers and sizes of its own trial repairs: +13% area in
  the slice, +14% in the front end and +87% at the top (GPL-1013 in ``6_place.log``). The slice's 3,617 ``rebuffer``
  cells of B0 are these, on a slice with +75 ps of setup slack. ``place_keep_repairs 0`` leaves them out, and the
  repair stage then adds what the placed design needs.
- Slew at 90 ps. With the placer's repairs left out, the slice's repair stage still inserted 3,415 buffers. By
  driver, 1,691 of them stood behind scan flip-flops with 1 to 16 loads, mostly SDFHx1. An SDFHx2 or SDFHx3 is 0.054
  or 0.108 um wider than an SDFHx1, where a BUFx3 is 0.324 um. ``flop_slew_aim 60`` sizes each flip-flop up until its
  output meets 60 ps, which took the slice's repair to 2,316 buffers. On the first routed C0 slice, though, 1,601
  flip-flops had become SDFHx4, and sign-off read the slice's sequential power at 4.60 mW against B0's 3.70 mW, since
  a flip-flop's own power is paid at every clock edge and a buffer's only when its data moves. The partitions
  therefore keep the synthesized sizes, and only the top, whose long wires leave few flip-flops at SDFHx1, sizes them.
- Hold padding. Hold repair used BUFx2 and BUFx4, since the platform's ``*xp*`` pattern bars the HB delay cells.
  ``hold_cells`` frees HB1xp67 to HB4xp67 for hold repair alone. The router's hold repair also pads ends that meet
  hold narrowly: at the first C0 top it put 1,750 buffers on 72 missing ends. C0 pads only missing ends. Its repair
  also buffered 3,864 nets into or over the partitions against crosstalk, which no limit of the design asks for,
  and C0 turns that off. Both are settings of the layout tool's own, in ``tools/pnr_c0.tcl``.
- Port budgets. With every partition input at ``-min 0``, the slice padded 1,435 of its B0 hold buffers on
  ``lane_data`` alone. ``scripts/partition_budgets.tcl`` takes the budgets from B0's flat top (run r013 budgets
  below), and with them the slice's ``lane_data`` padding fell to 194.
- Inverters. Synthesis kept every register's polarity, so about one flip-flop in two drove an inverter. C0's
  synthesis chooses polarities in a first pass, and the second pass follows them (``tools/polarity.py``). The top's
  crossing registers refuse the complement, and their hold loops needed the inverters, so the top gates their clocks
  instead (62 gates for 420 bits).
- Partition clocks at the top. The feed of each partition was chosen by the worst hold at its pins, which let one
  slice be fed 45 ps ahead of the others in a trial (54.3 ps of skew against the 50 ps bar). C0 aims each feed at
  the partition's own insertion, written beside each timing view, so that its registers meet the top's. On the
  routed C0 top the front end's mean arrival at SS is 416.4 ps against the top's 417.5 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slice
     - Front end
     - Top
     - Reading
   * - c0x
     - A0 netlists, B0 values, placer repairs left out, flip-flop sizing
     - 22,331 placed
     - 55,445 placed, +27.2 ps
     - not run
     - The slice gains; the front end loses 17 ps at placement on ripple adders whose FAx1 outputs got inverter
       pairs from setup repair
   * - c0y
     - the front end with the placer's repairs kept
     - as c0x
     - 58,059 placed, +48.9 ps
     - not run
     - More cells; left out for C0
   * - c0z
     - synthesis with the free register policy and no FAx1
     - 26,202, hold 4,350
     - 59,612, hold 6,005
     - 22,883, repair 12,680, hold 2,698
     - Hold grows at 10 ps without budgets; the top's repair is crosstalk buffering and narrow hold padding
   * - c0z, again
     - HB delay cells, missing ends only, crosstalk buffering off, feeds aimed at insertion
     - 24,146, hold 2,276
     - 56,722, hold 4,494
     - 16,264, repair 8,496, hold 405
     - The top's hold buffers fall from 2,698 to 405
   * - c0g
     - clock gates inferred in the front end (443 gates)
     - not run
     - 60,241 at global route, clock skew 152 ps
     - not run
     - Hold grows with the gated branches' skew; dropped
   * - c0t
     - C0 synthesis with chosen polarities, B0's budgets
     - 22,540, hold 1,800
     - 54,959, hold 4,063
     - 16,469, hold 719
     - 161,588 cells, 26,814 repair buffers; flat hold at FF +3.6 ps
   * - c0
     - the top's crossing registers gated, scan outputs gated, padded partition trees, the slice's memory feeds
       held to 55 ps, outputs buffered, A0's outlines kept, the partitions' flip-flops at their synthesized sizes
     - see r014
     - see r014
     - see r014
     - the candidate for sign-off

A top built with its signal wires priced on M4 to M7 moved 1,600 buffers from placement to global route and added
650 in all, so that setting was dropped. The front end's placement without FAx1 reached 50,539 cells at +48.9 ps,
against 55,445 at +27.2 ps with it, but with C0's chosen polarities its repair came out alike either way, and FAx1
stays allowed.

Budgets from the top
--------------------

``make budgets`` timed B0's top flat at FF for minimums and at SS for maximums and wrote both partitions' budgets,
one line a bus where its bits lie within 20 ps and one a bit otherwise, less 15 ps on minimums and plus 40 ps on
maximums. ``check-budgets`` passes on B0 with 15.0 ps of least room on minimums. Some of what the top gives:

.. list-table::
   :header-rows: 1

   * - Port
     - Top at FF, least / median (ps)
     - Minimum budget (ps)
     - Top at SS, greatest (ps)
     - Maximum budget (ps)
   * - slice ``lane_data``
     - 18.8 / 34.1
     - 3 to 49 by bit
     - 449.0
     - 255 to 490 by bit
   * - slice ``rd_addr``
     - 19.5 / 26.9
     - 4 to 28
     - 407.1
     - 298 to 448
   * - front end ``opd_data``
     - -20.1 / -20.0
     - -36 to -26
     - 506.5
     - 513 to 547
   * - front end ``rdx_data``
     - 2.1 / 7.2
     - 0 to 27 by bit
     - 175.8
     - 120 to 216 by bit

The front end's pass-through inputs come out below 0, because its registers sat about 15 ps behind the top's at FF
in B0, so the front end pads them a little more than before. Measured again on the C0 trial top c0t, the same
budgets miss by up to 19 ps on single bits of ``rdx_data`` and by more on outputs whose wires the new top routed
otherwise (``check-budgets`` fails there). The budgets are B0's reading, and what proves them is flat timing at FF
with 10 ps: +3.6 ps on c0t.

What failed or was left out
---------------------------

- The front end's clock gates (c0g) and the priced upper layers at the top were dropped, as above.
- Synthesis reads A0's constraints in C0 too: its SDC reader does not carry a variable from one sourced file to the
  next, which C0's files need.
- Per-bit budgets follow B0's routes, and ``check-budgets`` on a C0 top fails on bits that it routed otherwise. It is
  not part of ``make checks``.
