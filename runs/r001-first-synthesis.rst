r001: first synthesis and the queue depth
=========================================

Every level was synthesized at the slow corner with LVT and SLVT cells (``make synth``), with the RTL of commit
0d70f6c and ``QUEUE_DEPTH`` 3. The partitions and the SRAMs are black boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flip-flops
     - Clock gates
     - SLVT share
     - Area (um2)
     - Slack, layout estimate (ps)
     - Plan's estimate (cells)
   * - rmi_slice
     - 18,121
     - 18,115
     - 4,983
     - 9
     - 2.1%
     - 2,840
     - +5.2
     - 19,000
   * - rmi_frontend
     - 42,398
     - 41,761
     - 7,341
     - 11
     - 3.2%
     - 5,800
     - +4.4
     - 23,000
   * - rmi_top (own)
     - 6,235
     - 6,229
     - 2,031
     - 1
     - 0.7%
     - 934
     - +65.6
     - 12,000

The design holds 121,117 cells with four slices, against the plan's 111,000. The slice and the top are near or below
their estimates. The front end is 84% over its estimate, and the count barely moves with a 2 ns clock (40,400), so
the size is structural. Its largest parts are the eight row units (about 12,000 cells, half of them rotators), the
queues (8,500) and the deal register (7,400). About 7,000 of its cells are inverters, one for each flip-flop, because
the kit's flops have only an inverted output and synthesis keeps every register's polarity for the equivalence and
RTL checks.

Queue depth
-----------

The queue depth is the only area lever. Throughput was measured at each depth by the cycle model
(``make cycle-model``) and by the testbench's workload run on the RTL.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Sustained, cycle model
     - Sustained, RTL workload run
     - Peak
   * - 2
     - 45.95
     - 50.55
     - 64.00
   * - 3
     - 56.64
     - 58.16
     - 64.00
   * - 4
     - 56.53
     - 58.05
     - 64.00

Depth 2 would save about 700 flip-flops in the front end but misses the specification's floor of 56 LLRs per cycle,
and depth 4 gains nothing. Depth 3 stays. The front end's planned size is corrected to about 42,000 cells, which is
still inside the locked plan of 46,000. The cycle model is an estimate of the RTL, not a copy. Its sustained column counts the drain before each START
(6.5% of its cycles). The testbench's workload run issues READs between blocks, so the drain falls outside its
windows, and the comparable model figure is 60.86 at depth 3 (the model's READ-first column). The RTL is 2.7 LLRs per
cycle below that: its arbiter moves priority only after a conflict (the model gives 56.35 sustained with that rule),
and it deals words to fixed slots by queue rank.

Not run here: hold, routing and any check after placement.
