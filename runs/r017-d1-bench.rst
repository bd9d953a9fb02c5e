r017: the testbench and the cycle model for D1's READ of -128
==============================================================

D1 returns -127 on ``res_data`` in every lane whose stored value is -128, and ID reads 0x524D_4902. Storage,
combining with saturation to -128 and +127, SAT_EVENTS, the clear pattern and CFG_FILLER_VALUE are those of D0. The
bench's reference keeps the stored values as before. Built with the define ``RMI_REVISION_D1``, which only the D1
design files give the bench, it passes each READ lane's interval of accepted stored values through D1's read-out
before the compare, narrows a lane that reads -127 to -128 or -127, and expects D1's ID. Without the define the bench
checks exactly what it checked before. The cycle model takes the revision as ``--revision`` (A0 by default) and gives
the READ of -128 and ID for each revision.

The new run ``+test=extremes`` reaches -128 in three ways and checks every lane of each READ against one stored value,
which the test computes on its own and compares with the reference's:

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - READs
     - Lanes at -128
   * - Saturating repeats (eight LLRs into every position, back to back, with -100, -16, -65 and -20 reaching -128
       and 127 reaching +127), then SAT_EVENTS
     - Qm 1, E 512, Ncb 64
     - 9
     - 172
   * - CFG_FILLER_VALUE = 0x80 over positions 100 to 145, read right after the START with clear and again after the
       block's beats, then SAT_EVENTS
     - Qm 2, E 354, Ncb 400, k0 30
     - 14
     - 237
   * - HARQ combining: a second transmission at k0 200, without clear, onto the first one's values, driving them to
       -128 with and without saturation, then SAT_EVENTS (128 saturating additions)
     - Qm 4, E 512, Ncb 512, twice
     - 19
     - 529

The run starts by reading ID. It takes 2,573 cycles, and the eleven runs take about 7 s together.

Fail once on D0's RTL
---------------------

The bench was built with ``RMI_REVISION_D1`` for the bench alone and D0's RTL (``RMI_REVISION_CELLS`` without
``RMI_REVISION_D1``). The define then stands in ``tests/cases/d1_expectations.sv``, which follows the RTL in the file
list, so the RTL is compiled without it. ``make sim-extremes-bad`` runs this in the simulator and passes only when
``+test=extremes`` fails on ID and on a READ of -128::

   ERROR 248.565 ns, cycle 249: APB read 0x038: 0x524d4901, expected 0x524d4902 (mask 0xffffffff)
   ERROR 630.500 ns, cycle 631: READ w 0 lane 0 (position 0): got -128, expected -127..-127
   ERROR 630.500 ns, cycle 631: READ w 0 lane 1 (position 1): got -128, expected -127..-127
   638.700 ns: saturating repeats: 9 READs, 172 lanes hold -128 and read -127, 37 errors so far
   1199.700 ns: filler before beats: 4 READs, 102 lanes hold -128 and read -127, 53 errors so far
   1231.700 ns: filler after beats: 10 READs, 135 lanes hold -128 and read -127, 70 errors so far
   1805.700 ns: HARQ first transmission: 9 READs, 144 lanes hold -128 and read -127, 106 errors so far
   2385.700 ns: HARQ second transmission: 10 READs, 385 lanes hold -128 and read -127, 146 errors so far
   BENCH FAIL 146 errors, first: APB read 0x038: 0x524d4901, expected 0x524d4902 (mask 0xffffffff)

Every case fails on its own, since the error count grows in each. The bench reports at most four lanes of a READ, so
the counts are lower than the lanes at -128. The same build in Verilator, as sign-off builds the bench, gives the same
``+test=extremes`` log and fails five more runs:

.. list-table::
   :header-rows: 1

   * - Run
     - D1 bench on D0's RTL
     - First error
   * - ``+test=extremes``
     - BENCH FAIL, 146 errors
     - ``APB read 0x038: 0x524d4901, expected 0x524d4902``
   * - ``+test=apb``
     - BENCH FAIL, 4 errors
     - ``APB read 0x038: 0x524d4901, expected 0x524d4902``
   * - ``+test=directed``
     - BENCH FAIL, 613 errors
     - ``READ w 60 lane 56 (position 536): got -128, expected -127..-127``
   * - ``+test=peak``
     - BENCH FAIL, 116 errors
     - ``READ w 40 lane 3 (position 323): got -128, expected -127..-127``
   * - ``+test=random +seed=1``
     - BENCH FAIL, 447 errors
     - ``READ w 1276 lane 10 (position 10218): got -128, expected -127..-127``
   * - ``+test=random +seed=2``
     - BENCH FAIL, 873 errors
     - ``READ w 297 lane 4 (position 2380): got -128, expected -127..-127``
   * - ``workload``, ``config``, ``reset_core``, ``reset_apb``, ``reset_both``
     - BENCH PASS
     - none, since their LLRs never reach -128

Passing runs on each revision's RTL
-----------------------------------

``signoff run ... --only design,bench`` with the eleven runs passed on each revision's RTL:

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL and bench defines
     - Bench runs
     - Simulation
   * - ``rmi_top`` (with ``lock``)
     - none (A0 to C0)
     - 11 of 11 pass
     - 7.5 s
   * - ``rmi_frontend`` (with ``lock``)
     - none (A0 to C0)
     - 11 of 11 pass
     - 6.9 s
   * - ``rmi_slice`` (with ``lock``)
     - none (A0 to C0)
     - 11 of 11 pass
     - 5.6 s
   * - ``rmi_top_d0``
     - ``RMI_REVISION_CELLS``
     - 11 of 11 pass
     - 7.3 s
   * - ``rmi_frontend_d0``
     - ``RMI_REVISION_CELLS``
     - 11 of 11 pass
     - 5.1 s
   * - ``rmi_slice_d0``
     - ``RMI_REVISION_CELLS``
     - 11 of 11 pass
     - 6.8 s
   * - ``rmi_top_d1``
     - ``RMI_REVISION_CELLS``, ``RMI_REVISION_D1``, bench ``RMI_REVISION_D1``
     - 11 of 11 pass
     - 6.4 s
   * - ``rmi_frontend_d1``
     - as ``rmi_top_d1``
     - 11 of 11 pass
     - 6.2 s

Each run printed the same bench figures: ``bench_sustained_llrs_per_cycle=58.16``, ``bench_peak_llrs_per_cycle=64``,
``bench_read_latency_cycles=7``, ``bench_cycles=8265``, ``bench_activity_from_ns=578`` and
``bench_activity_to_ns=7961``, with ``bench_min_cycles`` 2,437 (``+test=peak``) and ``bench_max_cycles`` 102,283
(``+test=reset_core``). ``make cycle-model`` passes with A0 and with ``MODEL_REVISION=D1``, with the same throughput
figures as before. ``make model`` passes as before, the protocol model with 9,019,020 states in 158 s and the bank
model with 3,488,070 states in 39 s, and each of the 13 copies with one rule switched off ends in an error trace.

Faults
------

Sign-off draws its mutants at random over all modules, so the few lines of D1's read-out may never be drawn. Four
faults in ``signoff/rmi_top_d1.faults.toml`` break them one at a time. ``signoff run ... --only design,bench,faults``
caught all four on ``rmi_top_d1`` (4 of 4, 158 s) and on ``rmi_frontend_d1`` (4 of 4, 172 s), each with a
configuration that adds the faults file to the level's own. The runs that fail on ``rmi_top_d1`` are these:

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Runs that fail
   * - ``d1_compare``
     - The compare takes 0x00 in place of 0x80
     - all eleven (0 reads -127, -128 stays)
   * - ``d1_replace``
     - -128 is replaced by 0xFF, -127 in sign and magnitude, which ``res_data`` carries as -1
     - ``peak``, ``directed``, ``random`` (both), ``extremes``
   * - ``d1_lane``
     - The compare takes the byte at bit ``lane`` in place of ``8*lane``
     - all eleven
   * - ``d1_id``
     - ID keeps D0's value 0x524D_4901
     - ``apb``, ``extremes``

Mutants and coverage
--------------------

``signoff run signoff/rmi_top_d1.toml --only mutants,coverage`` passed in 10 minutes. The mutants check caught 29 of
30 drawn over all modules and 18 of 20 in control logic, against bars of 85% and 70%. The three survivors are those of
run r004: ``!hit_older`` stuck at 1 in ``rmi_bank.sv``, the tail phase constant in ``rmi_fe_config.sv`` and bit 1 of
``flight - 1`` in ``rmi_frontend.sv``. No mutant of this draw lies in D1's read-out or in ID. Sign-off names
``+test=extremes`` as the run that caught 30 of the 47 caught mutants. Coverage is 100% of 1,008 lines and 99.75% of
400 branches, with only the ``test_mode`` side of the reset synchronizer's bypass not reached, as before.

Not checked
-----------

The B0 and C0 configurations were not run, because they build the same RTL and bench as A0. The gate-level runs
were not run, and the mutants and coverage checks were run on ``rmi_top_d1`` alone.
