r025: SAT_EVENTS with saturations alone in one lane, one bank and one slice
===========================================================================

SAT_EVENTS is the sum of three adder trees: each bank adds its eight lanes' saturation flags, each slice its eight
banks, and the top its four slices, in pairs. A bank whose sum took lanes 6 and 7 twice in place of lanes 4 and 5
(``rmi_bank.sv``, ``saturated_pair[3*i]`` for ``saturated_pair[2*i]``) passed every test that CI runs. This run adds
the test that was missing, plants that fault and the same one in the other two trees, and runs them in CI. No RTL
changed. It ran at commits 9100c2e (bench) and 2c6c563 (planted faults and CI) in a working build, with no layout.

Cause
-----

The bench checked SAT_EVENTS exactly only in ``+test=extremes``, in blocks whose saturations come in whole words and
in every bank and slice alike: eight repeats of each position, a filler of -128, and two HARQ transmissions over the
whole buffer. Over each of those blocks lanes 4 and 5 saturate as often as lanes 6 and 7, and the banks and slices
are balanced in the same way, so a tree that drops one pair and counts its neighbour twice gives the right total. Those
checks passed on all three faults.

The test
--------

``+test=extremes`` now ends with 20 blocks of one committed set (Qm 1, k0 0, Ncb 256, E 512, no filler), each
started with clear. Ncb 256 puts its 32 words in row 0, one in each bank of each slice, and E 512 gives each position
two LLRs. The bench sends +100 at the chosen positions and 0 elsewhere, so each chosen position saturates once, reads
the buffer back and holds SAT_EVENTS to the count exactly.

.. list-table:: Blocks and the three faults (simulator, seed 1)
   :header-rows: 1

   * - Blocks
     - Chosen positions
     - Count
     - Bank's fault
     - Slice's fault
     - Top's fault
   * - 8, one per lane
     - that lane of every word
     - 32
     - lanes 4 to 7 read 0, 0, 64, 64
     - passes
     - passes
   * - 8, one per bank index
     - every lane of the word of that bank in each slice
     - 32
     - passes
     - banks 4 to 7 read 0, 0, 64, 64
     - passes
   * - 4, one per slice
     - every lane of the slice's 8 words
     - 64
     - passes
     - passes
     - slices 2 and 3 read 0 and 128

Each fault is seen by one kind of block only, since each kind is balanced over the inputs of the other two trees.
The top's fault was also tried with the other pair (slices 0 and 1 summed as slice 0 twice, 128 and 0). Before the
change ``+test=extremes`` passed on the bank's fault. After it, ``+test=extremes`` passed on A0's, D0's, D1's and
E0's RTL in 7,119 cycles (2,573 before), failed on each fault with A0's and E0's defines, and passed on the
synthesized netlists of A0's three levels and of E0's (D0's slice, E0's front end and top), with the kit's cell
models and no specify blocks.

Planted faults and CI
---------------------

``signoff/rmi_top.faults.toml`` plants the three faults in A0's top configuration, and CI's first sign-off line runs
its faults check. With ``--only lock,design,bench,mutants,coverage,faults`` at ``-j 8``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 347 s
   PASS  faults       3 of 3 items passed, 41 s

   sat_lane_pair   caught by bench:run/test=extremes: BENCH FAIL 4 errors, first: SAT_EVENTS 0 with lane 4 saturating alone in its words, expected 32
   sat_bank_pair   caught by bench:run/test=extremes: BENCH FAIL 4 errors, first: SAT_EVENTS 0 with bank 4 saturating alone in its slice, expected 32
   sat_slice_pair  caught by bench:run/test=extremes: BENCH FAIL 2 errors, first: SAT_EVENTS 0 with slice 2 saturating alone, expected 64

The mutants check caught 29 of 30 and 18 of 20, and its survivors are the three of run r004. The bench's workload
figures, which sign-off records, are unchanged (8,265 cycles, 56.25 LLRs per cycle).

Not run
-------

No level was laid out, so sign-off's ``gatesim`` check, which runs the bench on the synthesized and the routed
netlists, was not run with the new blocks, and no configuration was signed off again. The sign-off results of runs
r016 to r024 were made with the bench as it stood before this change. The blocks use row 0 alone, where the swizzle
is 0, and reach per-cycle counts of at most 8 in a bank and 64 in a slice, so they neither test the swizzle nor
stress the trees' widths.
