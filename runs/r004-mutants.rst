r004: surviving mutants and coverage
====================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level
(``--only lock,design,bench,mutants``). The first draws left survivors at every level, each given a better test or
traced to a reason it cannot be seen.

.. list-table::
   :header-rows: 1

   * - Level
     - First draw (all, control)
     - After the new tests (all, control)
     - Bars
   * - rmi_top
     - 28/30, 17/20
     - 29/30, 18/20
     - 26/30, 14/20
   * - rmi_frontend
     - 28/30, 17/20
     - 29/30, 18/20
     - 26/30, 14/20
   * - rmi_slice
     - 29/30, 17/20 (2 set aside)
     - 30/30, 17/20 (2 set aside)
     - 26/30, 14/20

Caught by new directed cases: a stuck bit of the filler-end compare (a filler range ending at each lane of one word),
a stuck carry of the stall counter (STALL_CYCLES past 255), a row that ignored its carried word's address at a
filler jump, rows beyond Qm that delayed ``cmd_ready``, and unwritten filler lanes counted as saturations.

Survivors that no legal input shows, with the reason found:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``rmi_bank.sv``: ``!hit_older`` stuck at 1
     - A row written one edge earlier already has its written bit, which only a clear could reset, and a clear never
       meets a write in flight (the bank's ``clear_after_writes`` assertion).
   * - ``rmi_fe_config.sv``: tail phase constant
     - For every legal Qm 6 set whose last beat ends at that phase, the tail is a multiple of 6, so the row lengths do
       not depend on it (checked for every legal E up to 2^20).
   * - ``rmi_frontend.sv``: bit 1 of ``flight - 1`` stuck at 0
     - The counter feeds STATUS.busy only, and the mutant clears busy within the window the interface allows.
   * - ``rmi_fe_row.sv``: ``carry_mask[7]`` stuck at 0
     - A carried word is partial and its lanes run without a gap from lane 0, so bit 7 is always 0 while it is read.
   * - ``rmi_fe_config.sv``: ``count == 19`` inverted
     - The value loaded into ``q`` depends only on registers that cannot change during the divide steps.
   * - reset of a row's ``carry_valid`` and of the bank pipeline valids lost
     - Shows only with a reset shorter than about four edges, against the specified minimum of 4 pclk periods plus
       8 clk periods.
   * - slice read port or bank clock gate always enabled
     - The extra reads and loads reach no output.

Coverage over all runs is 100% of lines and 100% of branches at the partition levels, and 100% and 99.7% at the top
(the ``test_mode`` side of the reset synchronizer's bypass is not reached by a functional run).
