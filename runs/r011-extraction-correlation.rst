r011: the layout tool's extraction against sign-off's, and the front end's tree
================================================================================

Every timing-driven step of the flow, the B0 script and the project's checks at FF steered by the layout tool's own
extraction, while sign-off extracts with OpenROAD's extractor. On the front end's A0 layout of run r009 (commit
85abc07) the two disagreed: the worst clock-tree pin read 47.3 ps at TT in the A0 check and 58.6 ps in sign-off's
clocks check, and the hand-off reports read the front end's A0 hold at +0.1 ps against sign-off's +6.8 ps.

Both extractions of that one layout were timed in both timers, a corner in a session of its own, in mode func
(``scripts/correlate.tcl``, with ``LAYOUT`` the routed DEF and ``SPEF`` either file). The SPEF files were the flow's
``final.spef`` of r009 and ``parasitics/SS.spef`` of sign-off's r009 run, whose layout copy has the same digest.

Timers
------

On the same SPEF the layout tool and OpenSTA agreed to within 1.0 ps on setup, 0.3 ps on hold and 0.1 ps on every
clock-tree slew, so the disagreement lies in the extraction, not in the timer.

Extractions
-----------

.. list-table:: The front end's A0 layout of r009 timed by OpenSTA, worst slack in mode func (ps)
   :header-rows: 1

   * - Corner
     - Setup, layout tool's extraction
     - Setup, sign-off's extraction
     - Hold, layout tool's extraction
     - Hold, sign-off's extraction
   * - SS
     - +11.7
     - +13.9
     - +9.5
     - +12.7
   * - TT
     - +90.0
     - +89.9
     - +7.6
     - +9.9
   * - FF
     - +116.0
     - +115.6
     - +6.3
     - +6.8

.. list-table:: The ten worst clock-tree pins on sign-off's extraction (slew, ps)
   :header-rows: 1

   * - Pin
     - SS, layout tool's
     - SS, sign-off's
     - TT, layout tool's
     - TT, sign-off's
   * - ``clkbuf_leaf_4__07347_/A``
     - 52.8
     - 63.0
     - 47.3
     - 57.5
   * - ``clkbuf_leaf_3__07352_/A``
     - 48.1
     - 57.7
     - 41.3
     - 51.1
   * - ``clkbuf_leaf_0__07344_/A``
     - 52.0
     - 56.3
     - 46.3
     - 50.6
   * - ``clkbuf_3_0__f__07345_/A``
     - 48.4
     - 54.0
     - 42.2
     - 48.2
   * - ``clkbuf_leaf_1__07344_/A``
     - 48.4
     - 52.1
     - 42.3
     - 45.8
   * - ``clkbuf_2_0__f__07344_/A``
     - under 44.7
     - 53.4
     - 36.5
     - 45.4
   * - ``clkbuf_leaf_4__07343_/A``
     - under 44.7
     - 50.3
     - 39.5
     - 45.4
   * - ``clkbuf_2_2__f__07347_/A``
     - 46.5
     - 54.2
     - 36.8
     - 44.3
   * - ``clkbuf_leaf_4__07350_/A``
     - under 44.7
     - below the ten
     - 36.7
     - 43.4
   * - ``clkbuf_2_2__f__07344_/A``
     - under 44.7
     - 51.3
     - 34.7
     - 42.9

Setup and hold agree to within 3.2 ps at every corner, and the layout tool's figures are the more pessimistic ones.
The clock-tree slews do not: on the long wires of the front end's gated branches the layout tool reads up to 10 ps,
or a fifth, less. The worst one, ``clknet_2_2__f__07347_``, runs 81 um from its driver to two leaf buffers, mostly on
M6. Both files give it the same resistance to the far pin (1,302 and 1,309 ohm), so the via resistances and the rules
agree. Sign-off's file gives it 18.3 fF against 16.8 fF, 12.0 fF of it as coupling against 9.4 fF, and puts more of it
towards the far end, on 13 nodes against 32: its Elmore delay to the far pin is 17.0 ps against 12.4 ps. The layout
tool's ``extract_parasitics`` options (``-max_res``, ``-cc_model``, ``-context_depth``, ``-exact``, the platform's
via resistances set on the technology, and the four engines of ``set_extraction_version``) moved the worst pin by at
most 2.1 ps, so the cause is the way the two engines read the same wire shapes, not a setting.

The hand-off figure of +0.1 ps has another cause. The hand-off reports were read with the flow's own constraints,
which hold the front end's operand and command inputs to 28 ps of extra hold for the top (``port_hold_margin``).
Without that margin the same report reads what sign-off reads.

Fix
---

- The finishing step of every level and the B0 script now extract the finished layout with OpenROAD's extractor,
  the platform's rules and via resistances (``flow/extract.tcl``). The layout tool reads that SPEF back, one read for
  each corner. A file beside it holds the digest of the DEF that it describes, and the partitions' timing views, the
  hand-off and the project's checks refuse parasitics of another layout. The slice's SPEF came out equal to
  sign-off's, line for line past the header.
- The hand-off reports read the level's constraints as sign-off does, without the flow's margins, a corner and a
  mode in a session of their own.
- B0 ends with a round of repair on this extraction: design rules with 10% of the 90 ps in hand, and only hold ends
  that miss the margin, so that ends that already meet it get no further padding.
- The tree builder still steers by the layout tool's estimate, so the front end's tree, whose branches run far along
  the strip, is now aimed at 45 ps at SS. On sign-off's extraction its worst pin reads 49.9 ps at SS and 44.4 ps at
  TT (``clkbuf_leaf_0__07345_/A``), against 63.0 ps and 57.5 ps before.

The top's hold buffers
----------------------

The top's hold buffers rose from 0.80% to 6.11% of its cell area in r009 (1,736 in all). Each was traced forward
through its chain to the pin that it ends at, and the stage that inserted it was read from the stage logs.

.. list-table:: Hold buffers of the A0 top by the pin that their chain ends at
   :header-rows: 1

   * - Ends at
     - r009
     - This run
   * - ``res_*`` ports, fed straight from ``u_frontend/res_*``
     - 1,126
     - 544
   * - Status snapshot registers (``u_status_cdc``), fed from the front end's ``st_*``
     - 332
     - 216
   * - Write crossbar registers, fed from the front end's ``wr_*``
     - 173
     - 88
   * - Scan inputs
     - 60
     - 33
   * - Read crossbar registers
     - 29
     - 28
   * - Others
     - 16
     - 11
   * - Total
     - 1,736
     - 920

Nearly all of them lie on paths launched by the front end, and 1,553 of r009's came from one hold repair on global
routes, which found 13 ends below the 12 ps margin. The rest pad ends that already met it: the router pads ends
that meet hold narrowly (RSZ-9495), and the same call with ``-hold_missed_only`` inserted 13. Without the buffers
these paths would still hold 23 ps or more at FF on sign-off's extraction. They fell into that band because the
front end's clock pin arrived about 23 ps earlier against the top's registers than in r006: the front end's 55 ps
tree lengthened its view's clock path (115.9 to 149.2 ps at FF, against 102.4 to 129.5), and the top's feed search,
which keeps the stage whose worst hold at the partition's pins is best, hung the pin straight off the trunk. Its
outputs then held 9.7 to 20 ps on global routes where r006's held 23 to 39 ps. Neither the slew-margin repair nor
the test-control repair added any.

Two changes to the feed search were tried on this run's layouts and dropped, because both left more buffers than
the search as it stands (920): offering it the stages one below its first feed as well (1,170), and choosing the
feed with the fewest pins within 15 ps of the margin (1,069). The count fell to 920 with the front end's new tree and
views alone. The early front-end pin is therefore still the cause of most of the top's hold buffers, and it stays an
open item.

Results
-------

With these changes every level was laid out and changed for B0 again (commit 9ebe212), and signed off in place:
whole runs of both partitions in both revisions passed, and runs of the top's timing, power, placement and routing
checks in both revisions passed and wrote the figures that the record check compares (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r009 and r010
     - This run
   * - Front end, setup at SS, A0 and B0
     - +13.9 ps, +9.5 ps
     - +27.6 ps, +8.9 ps
   * - Front end, hold at FF, A0 and B0
     - +6.8 ps, +5.0 ps
     - +1.7 ps, +5.3 ps
   * - Front end, worst clock-tree pin at SS and TT, sign-off's extraction
     - 63.0 ps, 57.5 ps
     - 49.9 ps, 44.4 ps
   * - Top, setup at SS and hold at FF, A0
     - +208.6 ps, +11.3 ps
     - +157.8 ps, +8.4 ps
   * - Top, hold buffers, share of cell area
     - 1,736, 6.11%
     - 920, 3.18%
   * - IR drop summed over the levels, A0
     - 1.72%
     - 1.76%

The front end's A0 hold at FF is thinner than before (+1.7 ps, on ``rdx_data`` to ``res_data``): its tree is deeper,
and the repairs on global routes judged that path on the layout tool's estimate. It meets the limit, and B0 pads it.
The top's setup fell by 51 ps with the front end's new views and stays 158 ps in hand. The slice's layout did not
change. Its SRAM clock buffers read 65.6 ps at SS, over the 55 ps build target, which the clock-slew check now reports
at SS too.
