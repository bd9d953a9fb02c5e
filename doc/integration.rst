Taormina-RMI integration notes
==============================

Taormina-RMI is delivered as the hard macro ``rmi_top``, 343.3 x 264.6 um in
ASAP7, in two revisions. A0 is closed at hold uncertainty 5 ps and maximum
transition 120 ps, and B0 is A0 after a hold and transition ECO, at 10 ps and
90 ps, with the same outline, pins, power grid and clock tree. It abuts the
core's vector register file on its north edge. Its ports, commands and registers
are specified in the Taormina-RMI interface specification.

Hand-off views
--------------

``make handoff`` writes the views of both revisions to ``build/handoff/a0/``
and ``build/handoff/b0/`` from the databases of the release run. Each level
(``rmi_top``, and ``rmi_slice`` and ``rmi_frontend`` for the chip's own flat
timing) has the files below. The SPEF of a level is extracted from its finished
layout by the same engine, rules and via resistances as sign-off's, and the
timing reports are read on it with the level's constraints as sign-off reads
them. The timer that writes the reports and the Liberty views is the layout
tool's, which agreed with sign-off's to within 1.0 ps on setup, 0.3 ps on hold
and 0.1 ps on slew on one layout and one SPEF (run r011). The reports' worst
slacks agree with sign-off's figures within 0.3 ps at the partitions and within
0.6 ps on hold at the top (run r012). Two read lower than sign-off: the front
end's setup in mode ``shift``, by up to 26 ps, because the reports apply the
SDC's 5 ns budgets on the scan ports where sign-off applies its own port
settings (the slack is about 4.8 ns), and the top's setup, by up to 6.8 ps at
SS and TT, for a cause not traced. Sign-off's figures in ``runs/`` govern.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - For
   * - Layout
     - ``NAME.gds``
     - Tape-out. The top's file has the partitions merged. The SRAMs are
       abstract cells with no drawn content.
   * - Abstract
     - ``NAME.lef``
     - Placement and routing of the chip: pins, obstructions and supply pins
       (M7 straps at the top, M6 straps on a partition)
   * - Timing model
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Chip timing at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C). Each corner is written in a session of its own from an SDC without
       driving cells, so its arcs hold neither another corner's delays nor an
       input driver's.
   * - Netlist
     - ``NAME.v``
     - The level's own cells, scan chains stitched, each partition an instance
       at the top
   * - Parasitics
     - ``NAME.spef``
     - Flat timing of the chip. One file serves every corner, because the PDK
       has one set of RC rules.
   * - Constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The level's constraints in each mode, clocks named ``clk`` and ``pclk``
   * - Timing reports
     - ``reports/NAME_MODE_CORNER_{setup,hold,summary}.rpt``
     - The worst setup and hold paths and a summary with slew, capacitance and
       fanout violators, at SS, TT and FF in both modes

The SRAM ``rmi_sram_1r1w_128x64`` is an abstract that the project generates,
because the PDK has no two-port memory. Its LEF, Liberty view and behavioral
model are shipped with the macro, and the chip must provide a memory with the
same LEF, pins and timing. The abstract has these limits:

- It has no drawn content, so the GDS holds an empty cell for it, and DRC and
  LVS see only its pins and obstructions.
- It has one typical Liberty view (access 218 ps, setup and hold 50 ps), which
  every corner reads.
- Its power is modeled as 1.5 mW for each SRAM.

Every timing and IR-drop figure that rests on the abstract is therefore an
estimate, and the Liberty views of ``rmi_slice`` and ``rmi_top`` carry this
uncertainty.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in mode ``func``. ``pclk`` runs at 100 MHz and is
asynchronous to ``clk``, and the slot makes no assumption about their phase.
Both clocks enter on the west edge and must run whenever either reset is
asserted, because the partitions reset synchronously.

``rst_n`` and ``presetn`` are asynchronous and are synchronized inside the slot.
Each must be held low for at least 4 ``pclk`` periods plus 8 ``clk`` periods,
which is 48 ns in mode ``func`` and 120 ns in mode ``shift``. Either reset can be
applied alone, and the Taormina-RMI interface specification, section
"Resets", gives what the other domain then sees.

Software follows this sequence:

1. At power-up, hold both resets for the minimum length and release them in
   either order.
2. Write the CFG registers, write CTRL.COMMIT = 1 and poll CTRL until COMMIT
   reads 0. Then the core may issue START.
3. After a core reset alone, poll CTRL until COMMIT reads 0 before the next
   START. The slot resends the last committed set by itself.
4. After an APB reset no set is held, so a core reset that comes before the
   next commit leaves the core domain with reset values, and START is rejected.
   Commit a set before the next START.

The next block's set can be committed while the current block is being received
or read, because it becomes active only at the next START.

Clock insertion and skew
------------------------

The table gives the core clock's arrival from the ``clk`` pin of ``rmi_top``
in mode ``func``, from the project's hierarchy clock check on the flat top of
the release run (A0, sign-off's extraction engine). B0 keeps the tree, and its
figures differ by the hold buffers' loads alone. Skew is the spread of the
arrivals at a level's registers and SRAM clock pins, whose clocks are led a
little ahead on purpose.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Pin, SS (ps)
     - Inside, SS (ps)
     - Mean, SS (ps)
     - Skew, SS (ps)
     - Mean, FF (ps)
     - Skew, FF (ps)
   * - ``rmi_frontend``
     - 237.9
     - 208.8
     - 446.7
     - 39.8
     - 270.1
     - 31.6
   * - ``rmi_slice`` (four copies)
     - 217.7 to 221.3
     - 212.5 to 212.7
     - 430.1 to 434.1
     - 80.5
     - 258.9 to 262.9
     - 49.9
   * - ``rmi_top`` own registers
     - none
     - none
     - 416.2
     - 14.2
     - 254.8
     - 12.8

Across every pair of registers that talk through a partition pin, clocks lie
at most 37.2 ps apart at SS and 21.5 ps at FF, within the port skew limits of
50 and 30 ps. The chip's clock tree must balance the macro's port registers,
which sit in ``rmi_frontend`` at a mean of 446.7 ps at SS and 270.1 ps at FF
from the ``clk`` pin, against the register file's. The Liberty views of
``rmi_top`` carry these latencies in their arcs.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside the slot
     - Period
     - Assumed driver and load
   * - ``opd_*``, ``cmd_*``, ``res_*``
     - 450 ps
     - 1.0 ns
     - BUFx2_ASAP7_75t_L, 2 fF
   * - ``apb_*``
     - 5 ns
     - 10 ns
     - BUFx2_ASAP7_75t_L, 5 fF
   * - ``scan_in``, ``scan_out`` (mode ``shift``)
     - 5 ns
     - 10 ns
     - BUFx2_ASAP7_75t_L, 5 fF

The budgets outside the slot count from the mean clock arrival at the slot's
port registers, not from its ``clk`` pin. The chip's clock tree must therefore
balance the slot's internal clock latency, which its Liberty views give, against
the register file's. Every operand, command and result port is registered directly behind its pin,
and ``res_*``, ``opd_ready`` and ``cmd_ready`` come straight from registers.

North-edge pins
---------------

The 1,059 pins of the operand, command and result ports are on M5 at a pitch of
0.24 um (every fifth track), in the order given in the Taormina-RMI interface
specification, section "Pin order on the north edge". The row spans about 254 um and
starts about 20 um from the west corner with lane 0. The register file's pins
must match this order and pitch so that the buses abut without crossing. APB,
clocks, resets and scan ports are on the west edge.

Power
-----

The supplies ``VDD`` and ``VSS`` are M7 straps over the whole macro, which are
its supply pins. The chip's grid connects to them from M8 and above. The slot
uses its 3% static IR-drop limit internally, 1.5% in each partition and 1.5% in
the top, measured from the M7 pins, so the drop in the chip's grid above them is
the chip's own. Each of the 32 SRAMs is modeled at 1.5 mW.

Scan
----

In mode ``func``, ``scan_en`` and ``test_mode`` must be held at 0. To shift, set
``scan_en`` and ``test_mode`` to 1 and run both clocks at 100 MHz. ``test_mode``
forces every clock gate on and bypasses the reset synchronizers, so the resets
act directly from the pins. The 24 chains and their clocks are listed in the
Taormina-RMI interface specification, section "Scan and test". Chain 23 is on ``pclk`` and
every other chain on ``clk``.

The PDK's scan flop (SDFH) has only an inverted output, so each flop on a chain
inverts the data that passes through it. The pattern tool must account for this,
and a chain's overall polarity follows the parity of its length. The chains are
stitched after placement, and their order can be read from the netlist. Their
lengths, as the project's scan check traced them on the release run's netlists,
are these. B0 adds no flop, so they hold for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Flops
   * - 0 to 3
     - ``clk``
     - 1,835, 1,835, 1,835, 1,836
     - ``rmi_frontend``
   * - 4 + 4s to 7 + 4s
     - ``clk``
     - 1,245, 1,246, 1,246, 1,246
     - ``rmi_slice`` instance s (``u_slice0`` to ``u_slice3``)
   * - 20 to 22
     - ``clk``
     - 541 each
     - The top's own core-clock flops
   * - 23
     - ``pclk``
     - 394
     - The APB registers

A chain with an odd number of flops (0 to 2, 4 + 4s and 20 to 22) returns the
data inverted at ``scan_out``, and the others return it as it was shifted in.

Partition ports
---------------

Every partition port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` is registered inside the partition. An input goes
straight to a flop and an output comes straight from one. ``rst_n`` at a
partition is a synchronous active-low reset driven by a register in the top.
The scan ports are declared in the RTL with ``scan_out`` tied to 0, and the
chains are stitched after placement.

.. list-table:: ``rmi_frontend``
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chains 0 to 3 of the top
   * - ``opd_valid``, ``opd_data``
     - in
     - 1, 512
     - Top pins, straight through the top
   * - ``opd_ready``
     - out
     - 1
     - Register output
   * - ``cmd_valid``, ``cmd_op``, ``cmd_arg``, ``cmd_tag``
     - in
     - 1, 2, 16, 6
     - Top pins
   * - ``cmd_ready``
     - out
     - 1
     - Register output
   * - ``res_valid``, ``res_tag``, ``res_data``
     - out
     - 1, 6, 512
     - Result port registers
   * - ``wr_valid``
     - out
     - 8
     - Bit i is set when write lane i carries a word
   * - ``wr_addr``
     - out
     - 96
     - Lane i's word address at [12i+11:12i]
   * - ``wr_data``
     - out
     - 512
     - Lane i's word at [64i+63:64i], LLR k of the word at [64i+8k+7:64i+8k]
   * - ``wr_mask``
     - out
     - 64
     - Lane i's mask at [8i+7:8i], bit k set when LLR k is written
   * - ``wr_clear``
     - out
     - 1
     - Pulses at a START with clear to reset every written bit, registered
       with the lanes and ordered before them
   * - ``fill_start``, ``fill_end``, ``fill_value``
     - out
     - 15, 16, 8
     - The active set's filler range (``fill_end`` = start + length,
       exclusive) and filler value
   * - ``rd_valid``, ``rd_addr``, ``rd_tag``
     - out
     - 1, 12, 6
     - READ request with word address w
   * - ``rdx_valid``, ``rdx_tag``, ``rdx_data``
     - in
     - 1, 6, 512
     - READ result from the top's read crossbar, in lane order
   * - ``cfg_load``
     - in
     - 1
     - Pulses for one cycle when the ``cfg_*`` inputs hold a newly committed
       set, which the top keeps stable
   * - ``cfg_e``, ``cfg_qm``, ``cfg_k0``, ``cfg_ncb``
     - in
     - 20, 4, 15, 16
     - Committed set
   * - ``cfg_fstart``, ``cfg_flen``, ``cfg_fvalue``
     - in
     - 15, 16, 8
     - Committed set
   * - ``cfg_done``
     - out
     - 1
     - Pulses for one cycle when the set has been taken as the pending set
   * - ``st_busy``
     - out
     - 1
     - A block is open, or a write word is queued, carried or in flight
   * - ``st_err_cmd``
     - out
     - 1
     - Set by an illegal command and held until the next START
   * - ``st_err_cfg``
     - out
     - 1
     - Set when the last START was rejected, until the next START
   * - ``st_start``
     - out
     - 1
     - One-cycle pulse at each accepted START, which clears the top's
       saturation counter
   * - ``st_llrs``, ``st_beats``, ``st_stalls``, ``st_conflicts``
     - out
     - 32 each
     - Counters since the last START

.. list-table:: ``rmi_slice``
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chains 4 + 4s to 7 + 4s of the top
   * - ``slice_id``
     - in
     - 2
     - Tied to the slice's number s in the top, because hardened blocks take no
       parameter overrides
   * - ``lane_valid``
     - in
     - 8
     - Bit i is set when lane i carries a word of this slice
   * - ``lane_addr``
     - in
     - 80
     - Lane i's w[11:2] at [10i+9:10i]
   * - ``lane_data``
     - in
     - 512
     - As ``wr_data``
   * - ``lane_mask``
     - in
     - 64
     - As ``wr_mask``
   * - ``clear``
     - in
     - 1
     - As ``wr_clear``
   * - ``fill_start``, ``fill_end``, ``fill_value``
     - in
     - 15, 16, 8
     - As the front end's outputs
   * - ``rd_valid``, ``rd_addr``
     - in
     - 1, 12
     - READ of words w to w+7 (modulo 4,096), of which the slice returns its two
   * - ``rdo_valid``
     - out
     - 1
     - READ result present
   * - ``rdo_data``
     - out
     - 128
     - [63:0] is the slice's first word at or after w, w' = w + ((s - w[1:0])
       mod 4), and [127:64] is word w'+4 (modulo 4,096). LLR k of each word is
       at its bits [8k+7:8k].
   * - ``sat_count``
     - out
     - 7
     - Number of LLR additions that saturated in this cycle

B0
--

B0 is A0 after the hold and transition ECO. It is timed at 10 ps of hold
uncertainty and a maximum transition of 90 ps, against A0's 5 ps and 120 ps.
The outline, pins and their order, macros, power grid and clock tree are A0's,
which sign-off's frozen check and the project's B0 freeze check confirm, so the
LEF of every level is the same in both revisions and the chip's floorplan, grid
and clock tree need no change between them. B0 adds hold buffers and resizes
and buffers cells for slew. It moved 0, 49 and 0 of A0's placed cells in the
slice, the front end and the top (at most 2% allowed), and each level is proved
equal to A0's netlist. The B0 netlist, GDS, SPEF, Liberty views and reports
replace A0's, and the B0 SDC files hold the tightened uncertainty and
transition limit, which the chip's own timing must apply to the macro's
surroundings as well.

C0
--

C0 is a full-layer stepping, laid out afresh from the same RTL and timed at
B0's values: 10 ps of hold uncertainty and a maximum transition of 90 ps. Its
views stand in ``build/handoff/c0/`` beside A0's and B0's, and its SDC files are
``constraints/c0/``. For the chip, these stay as in A0 and B0:

- The outline (343.3 x 264.6 um), every pin's shape and place, and the pin
  order, which the project's outline check compares with A0's layout.
- The supply straps on M7 and the IR-drop shares, the port budgets of the
  slot's own ports, the clocks and modes.
- The scan chains' count, clocks and lengths, but for chain 3, which has
  1,835 flops, since C0's synthesis joins one pair of equal registers in the
  front end (7,340 flops against 7,341).

These change:

- In functional mode every ``scan_out`` is held at 0 by a gate with
  ``test_mode``, as the RTL ties it. In A0 and B0 it showed the last flop of its
  chain. ``test_mode`` must be 1 to observe the chains, as it already must be
  to shift. A BUFx2 behind each gate drives the port.
- Many registers store the complement of the RTL's value. A pattern tool that
  maps scanned bits to RTL names must read the polarity column of each level's
  ``registers.tsv`` from C0's synthesis. Each flop on a chain still inverts,
  so the chains' polarities are as in A0.
- The top's crossing and APB read-data registers sit behind 62 clock gates of
  their own, which ``test_mode`` opens like the others.
- The slot's internal clock insertion and each partition's feed differ (see
  the run record of C0's sign-off for the figures), so the chip's tree
  balances against C0's Liberty views, as for any new stepping.

D0
--

D0 is a full-layer stepping built with C0's flow and timed at B0's values. Its
views stand in ``build/handoff/d0/``, and its SDC files are C0's
(``constraints/c0/``). For the chip it is C0 with these differences:

- Every level carries spare cells in clusters (the Taormina-RMI specification,
  section "Spare cells"). They are tied, have no scan connection and draw only
  leakage, but for the spare flip-flops, whose clock pins are sinks of each
  level's tree. A later revision may use them with a change of the metal
  layers alone.
- Bits [7:0] of ID come from pairs of tie cells that metal alone can turn. D0
  reads 0x524D_4901, as A0 to C0 do.
- The front end's outputs are driven without port buffers of their own, so the
  front end's Liberty views and the top's timing of those paths are D0's own.

The outline, pins, pin order, supply straps, clocks, modes and scan chains are
C0's.

D1
--

D1 is a change of the metal layers alone on D0's routed front end and top. From
D1 on a READ returns -127 for a stored -128, and ID reads 0x524D_4902
(Taormina-RMI interface specification, section "Revisions"). For the chip:

- Only the metal and via layers change. Every cell, the base layers, the
  outline, the pins and their order, the supply grid and the clock tree are
  D0's, which sign-off's frozen check confirms, and the LEF of every level is
  D0's, byte for byte (``check-d1-lef``). The slices are D0's (``check-d1-slices``).
- The netlist, GDS, SPEF and timing views of the front end and the top
  change. The Liberty views change on the read path (``rdx_data`` to the
  result registers inside the front end), where spare gates now stand, and
  the chip's timing must be read again with D1's views.
- D1 uses 470 of the front end's 1,311 spares (158 NOR2, 126 NAND2, 83 INV,
  49 NOR3, 33 NAND3 and 21 BUFx2, five of them repeaters) and none of the
  slices' or the top's. Left for a later metal change: 841 in the front end, of
  which 49 NOR2, 81 NAND2, 55 INV, 20 NOR3, 36 NAND3, 48 BUFx2 and all 552 of
  the other masters, 513 in each slice and 703 at the top (run r021).
- In the front end the changed result registers keep their hold buffers, which
  now stand behind the spare gates. The new paths to those registers hold
  +6.1 ps at FF and meet setup with +282.5 ps at SS, on the layout tool's
  reading of sign-off's extraction (run r021).

E0
--

E0 is a full-layer stepping that carries D1's change and mends six rules of the
interface (Taormina-RMI interface specification, section "Revisions"). ID reads
0x524D_4903. Its views stand in ``build/handoff/e0/``, and its SDC files are
C0's (``constraints/c0/``). For the chip it is D0 with these differences:

- The front end and the top are laid out afresh. Their netlists, GDS, SPEF,
  LEF geometry inside the outline and Liberty views are E0's own, and the
  chip's timing must be read again with them. The outlines, pins, pin order,
  supply straps, clocks, modes and scan chains are D0's, and the top's outline
  and pins equal A0's (``check-top-outline``).
- The slices are D0's, file for file, since their RTL is the same in every
  revision.
- Software sees the rules of the section "Revisions": READs stay back to back
  through a commit, and status reads during a core reset return the counts from
  before it.
- Every spare of D0's plan stands in E0 too, none of them used: 1,311 in the
  front end, 703 at the top and 513 in each slice (run r024).
