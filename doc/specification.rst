Taormina-RMI specification
==========================

Taormina-RMI is the LLR de-rate-matching and deinterleaving slot of a vector
DSP core in a 5G modem. It takes operand beats of 64 signed 8-bit LLRs from the
core's vector register file, inverts the NR bit interleaver (3GPP TS 38.212,
section 5.4.2.2), places each LLR at its position in the circular buffer of one
LDPC code block after bit selection (3GPP TS 38.212, section 5.4.2.1), and
combines it into a soft buffer of 32,768 LLRs by saturating addition. A READ
command returns 64 LLRs of the buffer. Configuration and status are carried on
APB4 (AMBA APB Protocol Specification). The ports, commands, registers and the
outcome of every collision are specified in the Taormina-RMI interface
specification. This document describes how the design meets them.

The design is closed in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) for the A0
stepping. B0 is a hold and transition ECO on A0's routed layout. The slot must
reach 64 LLRs per cycle when the writes of a beat fall in distinct banks and
sustain at least 56 over the testbench's mixed workload. It returns a READ
result 7 cycles after the command, and the core's scoreboard allows 8.

Levels and names
----------------

The design is hierarchical. The two partitions are hardened once each and
instantiated without parameter overrides, so their sizes come from the package
``rmi_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 10 14

   * - Level
     - Contents
     - Placed
     - Cells (estimate)
   * - ``rmi_slice``
     - Eight banks, each one SRAM with its read-modify-write pipeline, and the
       slice's share of the read path
     - 4 times
     - 19,000
   * - ``rmi_frontend``
     - Port registers, deinterleaver, row address generators, packers,
       request queues, bank arbiter, command decoding, the pending and active
       parameter sets, and the status counters
     - once
     - 23,000
   * - ``rmi_top``
     - Write and read crossbars, APB registers and clock-domain crossings,
       reset synchronizers and clock distribution, and the five partitions
     - once
     - 12,000 of its own

The SRAM sits behind the wrapper ``rmi_sram``, clock gates behind
``rmi_clock_gate``, data synchronizers behind ``rmi_sync`` and reset
synchronizers behind ``rmi_reset_sync``. The clocks are ``clk`` (core,
1.0 GHz) and ``pclk`` (APB, 100 MHz, asynchronous to ``clk``). Every SDC names
its clocks after these ports. The modes are ``func`` and ``shift``.

Buffer organisation
-------------------

The buffer holds 32,768 LLRs as 4,096 words of eight LLRs. Position p (15 bits)
lies in word w = p[14:3] at lane p[2:0]. The words are spread over four slices
of eight banks, and each bank is one SRAM of 128 rows of 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field of word w
     - Bits
     - Function in ``rmi_pkg``
   * - Slice
     - w[1:0]
     - ``slice_of(w)``
   * - Row
     - w[11:5]
     - ``row_of(w)``
   * - Bank within the slice
     - w[4:2] XOR swz(w[11:5])
     - ``bank_of(w)``

A READ of word w covers words w to w+7 (modulo 4,096). These are two words in
each slice, w' and w'+4, where w' is the slice's first word at or after w. For a
READ to take one cycle, the two words must lie in different banks of their
slice. Their values of w[4:2] differ by one. Without a carry into the row they
are different banks whatever the swizzle. With a carry, w'[4:2] is 7 and lies in
row r while w'+4 has w[4:2] = 0 and lies in row r+1 (modulo 128), and the two
banks 7 XOR swz(r) and swz(r+1) are equal exactly when swz(r) XOR swz(r+1) = 7.
The swizzle must therefore never give 7 between consecutive rows, including the
wrap from row 127 to row 0.

The swizzle is the Gray code of r[2:0], swz(r) = r[2:0] XOR (r[2:0] >> 1).
Consecutive Gray codes differ in one bit, so swz(r) XOR swz(r+1) is 1, 2 or 4,
and never 7.
The 3-bit Gray code is cyclic, so this also holds from r[2:0] = 7 to 0 and
across the buffer's wrap. The plain choice swz(r) = r[2:0] fails from row 3 to
row 4 and from row 7 to row 8 (a READ of word 124 puts words 124 and 128 in
bank 4 of slice 0). The cycle model checks ``bank_of`` over all 4,096 READ
addresses, and its result is given in the section on throughput.

Front end
---------

The front end turns operand beats into masked word writes. Its stages, in
pipeline order, are:

1. Port registers for the command, operand and result ports, placed under their
   pins. A skid register behind the operand port register lets ``opd_ready`` be
   a register output.
2. The deinterleaver. F index n belongs to row n mod Qm and column n div Qm, so
   each beat splits into Qm runs of consecutive e indices (10 or 11 LLRs each at
   Qm = 6).
3. The row address generators. Each row keeps its position in the compressed
   index space defined in the Taormina-RMI interface specification (section
   "Buffer mapping"), starting at q0 + row x E/Qm, and advances with the wrap
   at the non-filler count and the skip over the filler range. A run that
   crosses the wrap or the filler range is split.
4. The packers. Each run is rotated to word alignment and merged with its row's
   carried partial word, so that complete words leave with an 8-bit lane mask.
   A carried partial word is written out in any cycle in which no beat is
   accepted, so a word can take two masked writes.
5. The request queues. Eight queues each hold ``QUEUE_DEPTH`` word requests
   (word address, eight LLRs, mask). A beat's complete words are dealt to the
   queues, least occupied first, and a queue takes up to two words a cycle. No
   row is tied to a queue, because at Qm = 6 a beat gives 6 to 12 words and
   rows tied to queues would cap the rate at 48 LLRs per cycle.
6. The bank arbiter. It grants at most one word per bank per cycle among the
   eight queue heads, with rotating priority, and registers the granted words
   on the eight write lanes (valid, word address, data, mask).

The stages from the operand port register to the queues advance together on one
enable. The front end holds a beat when the queues cannot take all of its
words, so the queues absorb bank conflicts only. Commands are decoded after the
command port register. START copies the pending parameter set to the active set
and checks it, and READ is sent to the slices on the read request lines. The
front end also holds the pending and active sets, the status counters and the
logic behind ``cmd_ready`` and ``opd_ready``.

Crossbars
---------

The write crossbar in the top carries the eight write lanes to the four slices.
Each slice sees all eight lanes but only the lanes whose word address has its
own slice number in w[1:0] are valid at its inputs. The crossbar has one
register stage, placed at the head of the central column.

The read crossbar turns the slices' two words each into lane order. Result word
k (k = 0 to 7) is word w+k, which is the first or the second word of slice
(w+k)[1:0], and the crossbar is a rotation by w[2:0] of 64-bit words. It also
has one register stage in the column.

Slices
------

Each bank selects the write lane that carries its word, reads the row, combines
and writes it back. At most one word per bank arrives in a cycle, because the
arbiter grants at most one. The combine is a saturating add in every masked
lane, new = sat8(old + LLR), clamped to -128 and +127. It runs in one cycle from
registered read data, with its forwarding compare and mux, so back-to-back
repeats to one word never stall.

The SRAM returns the old word when a row is read and written at the same edge. A
write at edge t is therefore missed by reads sampled at t-1 and t. Each bank
keeps the words written at its last two edges, with row and lane mask, in two
forward registers, and the combine takes in each lane the newer matching
forwarded value ahead of the read data and ahead of the clear pattern.

Clearing is lazy, because a sweep of 128 rows on every new code block would cost
more than the whole throughput margin (a block of 396 beats would then sustain
48.4 LLRs per cycle at best). Each bank keeps one written bit per row, 128
flip-flops, which is one bit per word of the buffer. A START with clear resets
all of them in one cycle. A combine into an unwritten row uses the clear pattern
of the active set in place of the read data, writes all eight lanes and sets the
bit. A READ of an unwritten row returns the pattern. The pattern and the written
bit are defined in the Taormina-RMI interface specification, section "Buffer
mapping".

A READ reads two banks of each slice through their read ports and returns the
slice's two words in its output register. The front end never lets a READ's
read meet a read-modify-write read in the same bank, and the slice asserts this.
Each slice reports the number of saturating additions in each cycle, and the top
counts them for the status registers.

Pipeline timing
---------------

Every partition port except clock, reset and test is registered inside the
partition. The edges below count from the edge at which the arbiter registers a
word (g) or at which a READ is accepted (a).

.. list-table:: Write path
   :header-rows: 1
   :widths: 12 48 20

   * - Edge
     - Register or event
     - Level
   * - g
     - Write-lane register
     - front end
   * - g+1
     - Write crossbar register
     - top
   * - g+2
     - Lane input register
     - slice
   * - g+3
     - SRAM read of the row (address from the selected lane), request register
     - slice
   * - g+4
     - Read-data register
     - slice
   * - g+5
     - SRAM write of the combined word, forward register
     - slice

.. list-table:: READ path
   :header-rows: 1
   :widths: 12 48 20

   * - Edge
     - Register or event
     - Level
   * - a
     - Command port register (READ accepted)
     - front end
   * - a+1
     - Read request register
     - front end
   * - a+2
     - Read request register
     - top
   * - a+3
     - Read input register
     - slice
   * - a+4
     - SRAM read of two banks
     - slice
   * - a+5
     - Slice output register
     - slice
   * - a+6
     - Read crossbar register
     - top
   * - a+7
     - Result register, ``res_valid`` high in the following cycle
     - front end

The READ latency is therefore 7 cycles against the limit of 8. A START or READ
is accepted only when no write word is queued, carried or in flight, so every
write that a READ must see has reached its SRAM before the READ's read at a+4.
The same rule costs throughput between blocks, because the next block's START
waits until the last block's words have been written.

Throughput
----------

Peak throughput is one beat, 64 LLRs, per cycle, reached when the words of every
beat fall in distinct banks and no run is split. Throughput is lost to bank
conflicts that the queues cannot absorb, to partial words, to runs split at the
wrap or the filler range, and to the drain of the write pipeline before each
START. Sustained throughput is the accepted LLRs divided by the counted cycles
of the mixed workload, with a beat offered in every cycle. The mixed workload is
the 15 code blocks of ``tests/cases/workload.csv``, in order. It covers every
Qm, BG1 and BG2 lifting sizes, all four redundancy versions, code rates from
repetition to 0.95, filler and HARQ combining. Each block is counted from the
cycle after the previous block's last accepted beat, in which its START is
offered, to its own last accepted beat, and its set is committed during the
previous block. A commit takes longer than the shortest blocks, so the
testbench holds each block's beats until the next set is pending and takes that
wait off the count, which leaves the count as it would be with the beats offered
from the START's cycle. The testbench makes this count in its peak run
(``+test=peak``). Its workload run (``+test=workload``) reads the whole buffer
after each block, for the READ latency and for the activity of sign-off's power
figure, and counts no throughput.

The queue depth is the area lever. It is planned at 3, and 2 to 4 are accepted.
The sustained floor is 56 LLRs per cycle, and 52 at depth 2. The table gives the
cycle model's figures (``make cycle-model``, run r001) and the testbench's
workload and peak runs on the RTL at each depth (run r023, the same on A0's to
E0's RTL). Neither reaches the floor at depth 2, which is why the design keeps
depth 3.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Required
     - Cycle model
     - Testbench
   * - Sustained LLRs per cycle, depth 2
     - at least 52
     - 45.95
     - 48.91
   * - Sustained LLRs per cycle, depth 3
     - at least 56
     - 56.64
     - 56.25
   * - Sustained LLRs per cycle, depth 4
     - at least 56
     - 56.53
     - 56.02
   * - Peak LLRs per cycle (distinct banks)
     - at least 64
     - 64.00
     - 64.00
   * - READ latency in cycles
     - at most 8
     - 7 by construction
     - 7
   * - READ addresses that need more than one cycle in a slice (of 4,096)
     - 0
     - 0
     - not applicable

SRAM macro
----------

Each bank is one ``rmi_sram_1r1w_128x64`` with 128 words of 64 bits, a write
port with a mask per LLR and a read port with synchronous read, both on
``clk``. Its pins follow the style of the OpenRAM two-port memories. Port 0
writes (``clk0``, ``csb0``, ``web0``, ``wmask0[7:0]``, ``addr0[6:0]``,
``din0[63:0]``), and port 1 reads (``clk1``, ``csb1``, ``addr1[6:0]``,
``dout1[63:0]``). Chip selects and write enable are active low.

The PDK has no two-port memory, so the project generates the abstract views
itself. The LEF is 22.6 x 21.6 um, which is the PDK's 1RW 128x64 abstract
(16.72 x 21.6 um) widened by 1.35 for the 8T cell and the second decoder. All
155 signal pins are on the edge that faces the logic, at a pitch of 0.096 um or
less, so they take at most 14.9 um of the 21.6 um edge. Supplies are M4 stripes.
The Liberty view is typical only, with an access time of 218 ps, setup and hold
of 50 ps and a minimum period of 157 ps, as the PDK's 1RW abstract gives. There
is no GDS, so sign-off treats the macro as a black box, and sign-off derates its
typical-only view by 10%.

Every figure that rests on this abstract is an estimate. This covers the slice
and die outlines, the macro timing in every path into and out of an SRAM, the
hold margin at the SRAM inputs, and the IR drop.

Clocks, resets and modes
------------------------

``clk`` clocks everything except the APB registers and the ``pclk`` side of the
crossings. ``pclk`` is asynchronous to it. The configuration set crosses to
``clk`` as a held set qualified by a synchronized request, and status crosses
back by a continuous request and acknowledge snapshot, so an APB read never
waits on ``clk``. Every crossing path is bounded by a maximum delay of 1.0 ns.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronized in
its own domain by a two-flop synchronizer that has no asynchronous path to any
output. The core reset reaches the partitions as a synchronous active-low reset
driven by a top register, because the PDK's scan flops have no asynchronous
reset. Each reset is sequenced so that no port accepts a transfer while the
logic behind it is in reset. The ready registers (``opd_ready``, ``cmd_ready``,
``apb_pready``) are cleared first, and the logic behind them enters reset at
least one cycle later. On release the logic leaves reset first, and ready rises
at least one cycle after it. In the front end the ready registers take the
partition's reset directly and all other logic takes a registered copy. What
each reset does at the ports, and its minimum length, are given in the
Taormina-RMI interface specification, section "Resets".

In mode ``func``, ``scan_en`` and ``test_mode`` are 0, ``clk`` runs at 1.0 GHz
and ``pclk`` at 100 MHz. In mode ``shift``, both are 1 and both clocks run at
100 MHz. Every flop except the synchronizer stages is a scan flop (SDFH, whose
only output is inverted, so the chains invert). ``test_mode`` forces the clock
gates on and bypasses the reset synchronizers. Each chain holds flops of one
clock. Each partition brings out four chains as ports declared in its RTL, and
the top adds four of its own, one of them on ``pclk``, for 24 in all. Clock
gates sit on the bank pipelines, the front end's row lanes and the read path.

Floorplan
---------

The top is about 295 x 228 um, an aspect ratio of 1.29. Every wide interface is
on the north edge, and APB, clocks, resets and scan are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Region
     - Size (um)
     - Placement
   * - Front end
     - 285 x 25
     - Strip along the north edge, its north pins under the top's lane pins so
       that each lane's port registers sit at the lane
   * - Top band
     - 20 high
     - Below the strip, running east to west. APB, the clock crossings and the
       reset synchronizers are at its west end near their pins.
   * - Top column
     - 30 wide
     - Running south from the band through the middle of the die. It holds the
       crossbar registers and their wiring.
   * - Slices
     - 125 x 84 each
     - Two by two on either side of the column, all signal pins and the clock
       pin on the edge that faces the column. The eastern slices are mirrored.

The stack from north to south is 25 um of strip, 20 um of band and two slices of
84 um, which leaves 15 um for the channel between the slice rows and the south
margin. Across the die, two slices and the column take 280 um and leave 15 um
for the west and east margins. Plain channels between partitions are at most
12 um. Every slice sees all eight lanes, so the assignment of slice numbers to
quadrants does not change any path length.

In each slice the eight SRAMs stand in two rows of four, along the north and
south edges, with their pins facing the central logic band, where each bank's
pipeline sits beside its SRAM. Four SRAMs take 86 to 90 um of the slice's
125 um, and the remainder, on the column side, holds the lane input and read
output registers near the pin edge. The two rows take 43 to 45 um of the
slice's 84 um and leave a central band of about 40 um less the halos.

These sizes are first estimates. The outline is set from the first synthesis's
cell area and the utilization targets, keeping 1.3:1. Each 1 um added to the
slice height adds 2 um to the die height. Set so, and fixed as a target from
A0's layout on (run r009), the outlines are these.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Die (um)
     - Area (um2)
     - Utilization (project script)
   * - ``rmi_slice``
     - 136.6 x 92.3
     - 12,610
     - 51.0% (target 52%)
   * - ``rmi_frontend``
     - 337.9 x 48.6
     - 16,421
     - 49.4% (target 50%)
   * - ``rmi_top``
     - 343.3 x 264.6 (1.30:1)
     - 90,846
     - sized by routing

Each area stands as a sign-off goal on the die area (at most 12,611, 16,421 and
90,846 um2), and binds B0 too, since B0's configurations include the same
limits.

The longest top wires run from the crossbar registers at the head of the column
to the far corners of the southern slices and to the ends of the strip, about
190 um in Manhattan distance. The column carries about 1,260 signals at its
north end (about 690 write-lane bits down, 516 read bits up, and the read
request, clear and filler lines). Its 30 um give about 1,900 vertical tracks on
M3, M5 and M7 before power straps, so its width is set by global routing, not
by cell area.
The same holds for the band. The deinterleaver moves bits across the whole width
of the strip, and if global routing overflows there, the strip is widened or the
shuffle is given another stage.

Clock tree
----------

The core clock enters on the west edge and runs in a trunk along the band to the
head of the column. From there a balanced tree reaches the front end's clock
pin, the four slices' clock pins and the top's own clusters, so that partition
and top flops see the same arrival. Each partition builds its tree to a common
insertion target that the top accounts for. Port budgets are counted from the
mean clock arrival at the registers, so port registers are kept close to the
mean. SRAM clock pins are clocked slightly early to protect their 50 ps hold.

B0 may not change the tree's topology, so A0's tree is built from the start to
meet both B0's maximum transition of 90 ps at the slow corner and sign-off's
clock-pin slew limit of 60 ps at the typical corner. Wire slew does not shrink
at the typical corner in ASAP7, and on the long wires of a tree the slew at TT
is nearly that at SS (113.6 ps at SS and 109.9 ps at TT on one top pin in run
r008). The top's tree is therefore built to 55 ps at SS. At the top a
partition's clock pin is fed from the tree only where the wire to it keeps this
slew, and at the stage, among those above and one below its first feed, that
gives the best hold at its pins. The tree builder judges slew by the layout
tool's estimate, which reads the front end's long branch wires up to a fifth
below sign-off's extraction (run r011), so the front end's tree is aimed at
45 ps. The slice's tree wires are short, and their slew at TT lies well below
that at SS, so its tree is aimed at 80 ps in A0 and B0. From C0 on it is aimed
at 65 ps, because one gated branch across 107 um read 64.2 ps at TT at the
higher aim (run r015). The worst tree pins then read 54.0 ps in the slice,
44.4 ps in the front end and 34.9 ps at the top at TT in A0 (run r012), and
51.6 ps, 56.1 ps and 43.1 ps in C0 (run r016), under 60 ps. D0 keeps C0's aims,
and every D0 level passed sign-off's clock-pin check (runs r019 and r020).

``pclk`` has its own small tree at the west end of the band, and it reaches no
partition.

Power
-----

M1 and M2 carry the standard-cell rails. Every partition and every top region
has M5 and M6 straps, and the M5 straps cross the SRAMs' M4 supply stripes. Each
partition's M6 straps are its supply pins. M7 straps run over the whole die and
are the top's supply pins (``VDD``, ``VSS``). Partitions route signals on M1 to
M6, the top on M1 to M7.

The static IR-drop limit of 3% per rail is shared out as 1.5% in each partition
and 1.5% at the top, because their drops add. At the typical 0.7 V, 1.5% is
about 10 mV. Each SRAM is modeled at 1.5 mW, which is 12 mW in a slice and
48 mW over the die. The IR-drop figures are estimates because they rest on this
model.

Timing budgets
--------------

At 1.0 GHz, 30 ps of setup uncertainty leaves 970 ps, and a 5% derate on the
data path leaves about 920 ps between registers. The budgets below share this
out across the partition boundaries.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Budget
     - Owner
   * - Partition input pin to first register (setup included)
     - at most 250 ps
     - partition
   * - Last register to partition output pin (clock to output included)
     - at most 250 ps
     - partition
   * - Wire between partitions, register to register
     - at least 420 ps
     - top
   * - Operand, command and result ports, outside the slot
     - 450 ps
     - core
   * - Operand, command and result ports, inside the slot
     - about 490 ps
     - front end and top
   * - APB ports, outside, of a 10 ns period
     - 5 ns
     - APB master
   * - Clock-domain crossing paths (maximum delay)
     - 1.0 ns
     - top

The inside budget of the wide ports is 1,000 ps less 450 ps outside and 30 ps
of uncertainty, derated by 5%. The front end takes at most 250 ps of it, so the
short stretch of top wire between each lane pin and the front end's pin below
it has ample time. In the slice, the path from the SRAM clock to the read-data
register keeps about 680 ps after the SRAM's derated access time (240 ps), and
the combine from the read-data register to the SRAM's derated setup (55 ps) has
about 860 ps. The
combine loop and the bank arbiter's grant loop are the tightest logic and are
timed at placement from the first synthesis. Hold uncertainty is 5 ps in A0 and
10 ps in B0. Synthesis maps to LVT first, and SLVT may take at most 35% of the
cells.

Pins
----

The north edge carries the operand, command and result ports with their
handshakes.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Ports
     - Pins
   * - ``opd_data``, ``res_data``
     - 1,024
   * - ``opd_valid``, ``opd_ready``
     - 2
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_op``, ``cmd_arg``, ``cmd_tag``
     - 26
   * - ``res_valid``, ``res_tag``
     - 7
   * - Total
     - 1,059

Spread over the 285 um of the strip, 1,059 pins need a pitch of at most 0.27 um
(0.28 um over the whole 295 um edge). The pins are on M5, whose track pitch is
0.048 um, at every fifth track (0.24 um), so the pin row spans about 254 um and
starts about 20 um from the west corner. The west edge carries 142 pins (88 APB,
4 clock and reset, 50 test) on 228 um, which needs no derivation.

Each slice has 867 pins on its 84 um column edge, a pitch of 0.097 um, which
is barely two M4 tracks per pin. The slices' pins are therefore spread over M4
and M6 to leave the router room. The front end has about 1,500 pins on its
285 um south edge, a pitch of about 0.19 um.

Sizes and utilization
---------------------

Utilization is the standard-cell area (taps, clock tree and repair buffers
included, fill and decap excluded) over the core area less the macros and their
halos. The project's own script measures it, because sign-off's figure counts the
macros. The targets are 52% in the slices and 50% in the front end. The top's
regions are sized by routing.

The estimates below take 0.3645 um2 for a scan flop (SDFHx1) and 0.09 um2 for
any other cell, and a 1 um halo around each SRAM. All of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``rmi_slice``
     - ``rmi_frontend``
     - ``rmi_top`` own
   * - Cells
     - 19,000
     - 23,000
     - 12,000
   * - Scan flops
     - about 4,900
     - about 4,400
     - about 1,800
   * - Cell area (um2)
     - about 3,050
     - about 3,280
     - about 1,570
   * - Outline (um2)
     - 10,500
     - 7,125
     - band and column
   * - Macros and halos (um2)
     - 4,645
     - none
     - none
   * - Cell area at the target (um2)
     - 3,045 at 52%
     - 3,560 at 50%
     - not applicable

The slice's scan flops are the lane input registers (about 660) and, in each
bank, two request stages, the read-data register, two forward registers and 128
written bits (about 510). At these figures the slice fills its allowance, so its
outline is the one most likely to grow at the first synthesis. The front end
keeps about 8% in hand. In total the design has about 111,000 cells (four
slices at 19,000, the front end at 23,000 and the top at 12,000) and 32 SRAMs.

Each queue entry holds 85 bits (word address, eight LLRs, mask and valid), so
each step of queue depth adds or removes 680 scan flops, about 250 um2 or 8% of
the front end's cell area. At depth 3 the queues hold about 2,040 of the front
end's flops.

The first synthesis's cell counts (run r001) are in this table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Estimate
     - Sign-off ceiling
     - First synthesis
   * - ``rmi_slice``
     - 19,000
     - 38,000
     - 18,121
   * - ``rmi_frontend``
     - 23,000
     - 46,000
     - 42,398
   * - ``rmi_top`` own
     - 12,000
     - 24,000
     - 6,235
   * - Whole design
     - 111,000
     - not applicable
     - 121,117

The front end is 84% over its estimate. Its size is structural (40,400 cells with
a 2 ns clock): the eight row units take about 12,000 cells, half of them in
rotators, the queues 8,500 and the deal register 7,400, and about 7,000 inverters
follow flip-flops because the kit's flops have only an inverted output and
registers keep their polarity. Its planned size is therefore corrected to about
42,000 cells in run r001. The sign-off limits' cell counts are ceilings, set at
twice each level's estimate, so that runaway growth fails while normal synthesis
spread does not. They are not the estimates, which this table keeps beside them.

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The table gives each level's routed A0 cells of the release run by class
(``make cell-classes``, which also gives the areas and B0's counts). Taps,
fillers and decaps are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - ``rmi_slice``
     - ``rmi_frontend``
     - ``rmi_top`` own
   * - Logic
     - 10,374
     - 29,986
     - 2,255
   * - Flip-flops
     - 4,983
     - 7,341
     - 2,031
   * - Clock gates
     - 9
     - 11
     - 1
   * - Inverters on flip-flop outputs
     - 2,432
     - 3,701
     - 1,950
   * - Port buffers
     - 724
     - 995
     - 1,128
   * - Hold buffers
     - 3,223
     - 4,800
     - 920
   * - Clock tree
     - 172
     - 505
     - 121
   * - Design-rule and timing repair buffers
     - 3,675
     - 10,308
     - 11,860
   * - Total
     - 25,592
     - 57,647
     - 20,266
   * - Synthesized
     - 18,121
     - 42,398
     - 6,235

The design places 180,281 cells in A0 (four slices, the front end and the top)
and 183,748 in B0, against 121,117 after synthesis and the estimate of about
111,000. The logic, flip-flops and their inverters stay as synthesized. The
growth is buffers that the layout adds: design-rule and timing repair buffers
(3,675, 10,308 and 11,860), hold buffers (3,223, 4,800 and 920 in A0, 3,837,
5,761 and 920 in B0), one buffer on each port and the clock trees. At the top
the repair buffers more than double its own cells, because its 1,100 pass-through
and crossbar wires run up to 190 um between the partitions and are buffered
for slew. B0 adds its hold buffers and nothing else of note.

ECO for B0
----------

A0 tapes out at hold uncertainty 5 ps and maximum transition 120 ps. For B0 the
hold uncertainty becomes 10 ps and the maximum transition 90 ps. B0 is a script
on each level's routed A0 database, with the outline, macros, pins, power grid
and clock tree topology frozen. It adds and resizes cells only, and it moves at
most 2% of the placed cells of each partition (about 510 in a slice, 1,160 in
the front end and 420 in the top). It must keep setup met and the SLVT share at
or below 35%, and hold buffers may take at most 10% of the cell area. Each level
is proved equivalent to A0's netlist.

A0 is laid out for this. The clock tree already meets B0's transition limit, as
described in the section on the clock tree. A0 is placed with reduced density
beside the SRAM inputs and the port registers, where the hold paths are short
and B0's hold buffers will go, so that they find room without moving cells.
Hold into the 32 SRAMs is the main risk to the 10% limit, and the early SRAM
clocks are the first remedy.

The change (``eco/b0.tcl``) runs on each level in turn, partitions first, since
the top's change reads the partitions' B0 timing views. It reads the B0
constraints, which are A0's with the two tightened values, and marks every cell
and net of the clock network from the clock ports to the sinks as not to be
touched. With the fill removed, it first repairs the design rules of the test
controls' nets, because case analysis hides their loads from the later repairs.
It then repairs hold and transition on extracted wires, in rounds that extract,
repair and route again, with no cell moves in the timing repairs, in each mode
that the level's layout repairs. Hold is repaired to 5 ps above the B0
uncertainty, because flat timing reads a partition's hold a few ps worse than
the partition alone. The script then fills the rows again and counts the A0
cells that moved.

Sign-off of B0 uses its own configuration for each level, with the locked
limits, the B0 hold uncertainty and a frozen table that holds ports, logic,
clock tree, pins, pin order and outline against A0's layout. Its reference
netlist is A0's routed netlist, so that the equivalence check proves B0 equal to
A0. A goal holds the moved cells to 2% of A0's placed cells. The locked limits
fix the maximum transition at 120 ps for both revisions, so B0's 90 ps stands in
its constraints, which sign-off's electrical check reads.

Stepping C0
-----------

C0 is a full-layer stepping, laid out afresh from the frozen RTL and signed off
from the start at B0's values: hold uncertainty 10 ps and maximum transition
90 ps, with every other target of A0. Its aim is to cut the cells that carry no
function at their causes. The top's outline (343.3 x 264.6 um), its pins and
their order are A0's, and the partitions keep their outlines, so C0's freed
area shows as lower utilization. The 52% and 50% of the slices and the front
end sized the outlines from the first synthesis and are not targets of C0.
A0 and B0 keep their layouts, which a check holds to release 1.0's digests.

C0's flow settings stand in ``flow/c0/`` over each level's own, its
constraints in ``constraints/c0/``, and its layouts in ``build/c0``. Every
setting that C0 adds to a shared script is off in A0.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Class
     - Cause in B0
     - Change in C0
   * - Inverters on flip-flop outputs
     - The kit's flip-flops have only an inverted output, and synthesis kept
       every register's polarity.
     - Synthesis chooses each register's polarity in a first pass, and the
       second follows it. The top's crossing and APB read-data registers,
       which keep their polarity, get clock gates in place of their hold
       loops.
   * - Hold buffers
     - Every partition input had a minimum delay of 0, and hold repair used
       buffers, padded ends that met hold narrowly, and the top fed its
       partitions by the worst hold at their pins.
     - Port budgets from the top (below), HB delay cells for hold repair
       alone, padding of missing ends only, and each partition fed so that its
       registers meet the top's. The slice and the front end keep 4 and 5 ps
       of hold in hand up to routing, in place of 8 and 10 ps, and 2 ps on the
       routed layout's extraction (below).
   * - Repair buffers
     - Timing-driven placement kept its trial repairs, small flip-flops drove
       their loads through repeaters, and the router's repair buffered block
       inputs and wires over blocks against crosstalk.
     - The placer's repairs are left out, the top's flip-flops are sized up
       to a 60 ps output, and the crosstalk buffering is off.

Port budgets
~~~~~~~~~~~~

Each partition pin's budgets are derived from the top's context.
``scripts/partition_budgets.tcl`` times B0's routed hierarchy flat, at FF for
the minimums and at SS for the maximums, one corner a session, and writes
``constraints/c0/NAME_budgets.sdc``. An input's minimum is the earliest data
arrival at the pin, from the launching register's clock arrival and its least
clock-to-output through the least wire and cell delay, less the mean clock
arrival at the partition's registers, taken over all copies. Its maximum is the
latest arrival less the same mean. For an output, the minimum is the least
delay from the pin to a capturing register less that register's clock arrival
and hold time, plus the partition's mean, and the maximum follows alike from
the longest path and the setup time. Minimums are lowered by 15 ps and
maximums raised by 40 ps (at most 720 ps) for what C0 rebuilds: B0's register
pairs across partition pins lie within 21.5 ps of each other at FF, against a
bar of 30 ps. A bus gets one line where its bits lie within 20 ps, else a line
a bit. Sign-off's port entries (``signoff/NAME_c0.ports.toml``) are written
from the same files. Flat timing of the C0 hierarchy at FF with 10 ps of
uncertainty proves the budgets, and it fails on a slice laid out with one
minimum raised by 150 ps.

The budgets leave the partitions more time than the 250 ps of the timing
budgets above: the slice's ``lane_data`` may arrive 255 to 490 ps after its
registers' mean, and the front end's ``opd_data`` 513 ps. Minimums lie between
0 and 49 ps in the slice. The front end's pass-through inputs come out at -36
to -26 ps, since its registers sat about 15 ps behind the top's at FF in B0.

Cells by class
~~~~~~~~~~~~~~

Routed cells of each level by class (``make cell-classes``), taps, fillers and
decaps left out. A0 and B0 are the release 1.0 layouts; C0 is the layout of
release run r016.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Class
     - ``rmi_slice`` A0 / B0 / C0
     - ``rmi_frontend`` A0 / B0 / C0
     - ``rmi_top`` own A0 / B0 / C0
   * - Logic
     - 10,374 / 10,375 / 12,351
     - 29,986 / 29,990 / 32,898
     - 2,255 / 2,255 / 3,293
   * - Flip-flops
     - 4,983 / 4,983 / 4,983
     - 7,341 / 7,341 / 7,340
     - 2,031 / 2,031 / 2,031
   * - Clock gates
     - 9 / 9 / 9
     - 11 / 11 / 11
     - 1 / 1 / 63
   * - Inverters on flip-flop outputs
     - 2,432 / 2,431 / 658
     - 3,701 / 3,697 / 905
     - 1,950 / 1,950 / 289
   * - Port buffers
     - 724 / 724 / 545
     - 995 / 995 / 2,529
     - 1,128 / 1,128 / 875
   * - Hold buffers
     - 3,223 / 3,837 / 1,363
     - 4,800 / 5,761 / 3,101
     - 920 / 920 / 616
   * - Clock tree
     - 172 / 172 / 200
     - 505 / 505 / 445
     - 121 / 121 / 105
   * - Design-rule and timing repair buffers
     - 3,675 / 3,679 / 3,579
     - 10,308 / 10,336 / 11,618
     - 11,860 / 11,866 / 8,266
   * - Total
     - 25,592 / 26,210 / 23,688
     - 57,647 / 58,636 / 58,847
     - 20,266 / 20,272 / 15,538
   * - Synthesized
     - 18,121 / 18,121 / 18,042
     - 42,398 / 42,398 / 40,579
     - 6,235 / 6,235 / 5,650

The design places 169,137 cells in C0, against 180,281 in A0 and 183,748 in B0,
with 34,200 repair buffers against 36,868 in B0.
C0's synthesis turns most inverters on flip-flop outputs into logic that reads
QN, which shows as more logic cells. Port buffers count their own class only
while they stay buffers; hold repair that turns one into a delay cell moves it
to the hold buffers. The front end's outputs get buffers in C0, since
complemented registers drive them straight from QN.

Repair on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~

The global routes read some long nets under the 90 ps limit that sign-off's
extraction of the routed layout reads over it (15 pins of the front end and 23
of the top in run r014). C0's finishing step therefore extracts the routed
layout with sign-off's engine and rules, repairs design rules with 10% of the
limit in hand, in the partitions hold with 2 ps, and in the front end setup
with 30 ps, since sign-off counts the port budgets from a mean clock arrival
5.6 ps later than the flow's there, and routes the changed nets again; the rounds repeat on each round's own routes until one finds
nothing to repair (at most eight). Before each round's routes, the wires of
every net on an added, resized or moved cell are taken up, since the router
kept a split net's old wire on the driver's side. The top's scan-output gates
drive their ports through a buffer of their own, which the flow's port
buffering leaves out on outputs that case analysis holds constant. Run r015
records the rounds.

Stepping D0
-----------

D0 is a full-layer stepping that carries spare cells and a revision ID that metal
alone can change, so that a later functional fix needs no new base layers. It is
laid out with C0's flow, constraints and settings, with those of
``flow/d0/`` over them, and signed off at B0's values as C0 is. The top's
outline, pins and pin order are A0's, and the partitions keep C0's outlines and
floorplans. A0, B0 and C0 keep their layouts, which a check holds to the
digests of releases 1.0 and 1.1.

D0's RTL is C0's with the define ``RMI_REVISION_CELLS``, which takes bits [7:0]
of the ID register from eight ``rmi_revision_cell`` instances. Synthesis maps
each to a pair of tie cells (``tools/rmi_revision_cell.v``), of which one drives
the bit, so that a metal change can move it to the other. The slice and the
front end synthesize exactly as in C0, and only the top's netlist differs.

The front end's settings change at the causes that run r018 found for two C0
figures. The output ports get no buffers of their own, since the flow sized
1,389 of C0's 1,397 down to the smallest, and the global routes keep no setup
margin, since setup is repaired to 30 ps on the extraction and one late end
under the 10 ps aim decided whether a whole buffering pass of 2,433 cells
stood. With the outputs unbuffered, the register from which the port budgets
count moved behind a clock gate, 12.6 ps from sign-off's choice, so the front
end's finishing rounds read the constraints again on each extraction, and the
budgets then count from the register that sign-off chooses.

Spare cells
~~~~~~~~~~~

D0 carries clusters of spare cells at every level, so that a later change of the metal layers alone
(D1) can add or correct logic. A cluster holds 19 spare gates and flip-flops and one tie cell of
each level. They are LVT cells of the smallest drive that the flow allows, chosen for what late
fixes usually need. The kit has no 2:1 multiplexer, so an AO22 with one of the cluster's inverters
serves as one. Every master ends in ``_ASAP7_75t_L``.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 18 10 14 34 24

   * - Cell
     - Count
     - Kind
     - Inputs
     - Output
   * - NAND2x1
     - 3
     - ``nand2``
     - low
     - 1
   * - NOR2x1
     - 3
     - ``nor2``
     - high
     - 0
   * - INVx1
     - 2
     - ``inv``
     - high
     - 0
   * - BUFx2
     - 1
     - ``buf``
     - low
     - 0
   * - AOI22x1
     - 2
     - ``aoi22``
     - high
     - 0
   * - OAI22x1
     - 2
     - ``oai22``
     - high
     - 0
   * - AO22x1
     - 1
     - ``ao22``
     - high
     - 1
   * - XOR2x1
     - 1
     - ``xor2``
     - high
     - 0
   * - XNOR2x1
     - 1
     - ``xnor2``
     - high
     - 1
   * - NAND3x1
     - 1
     - ``nand3``
     - low
     - 1
   * - NOR3x1
     - 1
     - ``nor3``
     - high
     - 0
   * - SDFHx1
     - 1
     - ``flop``
     - D, SI and SE low, CLK on the clock
     - QN 1 from the first clock edge
   * - TIELOx1
     - 1
     - ``tie_low``
     - none
     - 0
   * - TIEHIx1
     - 1
     - ``tie_high``
     - none
     - 1

Each gate's inputs are tied to the level at which the cell leaks least in the kit's typical
Liberty, which also fixes every output. The choice matters for the NAND and NOR gates (NAND2x1 leaks
378 pW with both inputs low and 975 pW with both high, NOR2x1 287 pW high and 1,042 pW low) and
changes the others' leakage by less than a quarter.

Connections
^^^^^^^^^^^

The cluster's tie-low cell drives one net to every input tied low, and its tie-high cell one net to
every input tied high. Outputs are left open. Every gate, both ties and both tie nets are under
``dont_touch``, and every cell of a cluster is placed fixed. Repair would else give each tied input a
tie cell of its own. With the nets held, each repair step reports the ties as left as they are.

The flip-flop's D, SI and SE are on the tie-low net and QN is open. In the partitions its CLK is
connected to the level's clock net (the net of port ``clk``) before the clock tree is built, so the
tree builder takes it as a sink of the free-running tree, behind no clock gate. The flip-flop is
placed fixed but is not under ``dont_touch``, because a sink under ``dont_touch`` stops the tree
builder. It is on no scan chain, and the scan trace counts it apart from the scan flops.

At the top the flip-flops join the clock only after the tree is built. As sinks they drew 47 tree
buffers into the channels and margins, where the top has no registers, and the top's registers
then stood up to 34.7 ps from a slice's at FF, over the 30 ps bar of the hierarchy check. Each
flip-flop is hung on the free-running leaf whose register pin lies nearest. One within 20 um of that
pin joins the leaf directly, and one further away is fed by a chain of BUFx8 buffers that starts at
the pin, with the buffers at most 75 um apart and none over a partition. The flip-flops then have no
balanced arrival, which no path needs, since their data pins are tied and their outputs open. A
later change that uses one retimes it against its new neighbours.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Name
   * - Gate or flip-flop
     - ``spare_C_KIND_N``, with N counted from 0 within the kind (``spare_12_nand2_0``,
       ``spare_12_flop_0``)
   * - Tie cells
     - ``spare_C_tie_low`` and ``spare_C_tie_high``
   * - Tie nets
     - ``spare_C_low`` and ``spare_C_high``

C is the cluster's number, counted from 0 over the grid points that keep a cluster, row by row from
the south-west corner. A metal change finds its spares by these names.

Placement
^^^^^^^^^

A level gets spare cells when its settings give ``spare_pitch`` (the grid pitch, x and y in um) and
``spare_cells`` (the cluster's masters and counts, ties left out). A0, B0 and C0 give neither. The
clusters are placed at the start of the clock-tree stage, after placement and its repairs.

The core is divided into equal tiles no larger than the pitch, and the centre of each tile is a grid
point. The cells of a cluster take free sites in the rows whose lower edge lies in the tile, as near
the grid point as they can, the widest first. A site is free where no placed cell, block with its
halo or placement blockage covers it, soft blockages included, so no cell of the design moves. A
point over an SRAM, a partition or a blockage therefore moves its cluster to the nearest rows of its
tile with room, and a tile without room for the whole cluster is dropped. The stage's report
(``reports/spares.rpt``) lists every cluster with its point, the dropped points, the cells by master
and the density against the level's logic cells at that point.

At the top the standard-cell rows are the band, the column, the channels between the slices, the
margins and the rows north of the front end. Tiles over the inner parts of the slices are dropped,
and clusters in tiles that the partitions mostly cover stand up to 20 um off their points.

.. figure:: images/d0_top_spares.png
   :width: 100%
   :alt: D0's top with its spare clusters and those of the partitions in magenta, and the revision pairs in a yellow box

   D0's top after routing, with its own wires hidden. Every spare cell is drawn in magenta: the top's
   37 clusters in its rows, and the clusters of the slices and the front end, drawn from each
   partition's own layout at the partition's place and orientation (``u_slice1`` and ``u_slice3``
   are mirrored). The eight revision pairs of ID lie in the yellow box labelled ID[7:0], at the west
   end of the band under the front end.

Density and distance
^^^^^^^^^^^^^^^^^^^^

Spare gates and flip-flops, ties left out, must number at least 3% of each level's logic cells,
twice the floor of 1.5%. A cell in the corner of a tile lies half the sum of the tile's sides from
its grid point, along the axes. Each level's limit on the distance from any cell to its nearest
cluster adds 2 um to that for clusters that stand off their points, rounded to a whole um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rmi_slice``
     - ``rmi_frontend``
     - ``rmi_top`` own
   * - ``spare_pitch`` (um)
     - 20 x 20
     - 15 x 16
     - 50 x 40
   * - Tile (um)
     - 19.36 x 18.25
     - 14.64 x 15.84
     - 48.89 x 37.65
   * - Grid points
     - 35
     - 69
     - 49
   * - Clusters
     - 27
     - 69
     - 37
   * - Spare cells
     - 513
     - 1,311
     - 703
   * - Logic cells of D0
     - 12,351
     - 32,898
     - 3,326
   * - Density
     - 4.15%
     - 3.99%
     - 21.14%
   * - Largest distance, limit
     - 21 um
     - 17 um
     - 45 um
   * - Largest distance, D0
     - 18.81 um
     - 15.28 um
     - 38.63 um

The figures are those of ``make check-spares`` on D0's routed layouts (run r019). The top's grid is set by distance and gives it far more spares than
its density needs. The design holds 214 clusters (four slices, the front end and the top), 4,494
cells and 540 um2. They leak about 14 nW a cluster at the typical corner. The flip-flops' clock pins
take about 1 uW each at 1 GHz by the Liberty's clock-pin energy, about 0.2 mW for the design before
the leaves that drive them.

Revision ID
^^^^^^^^^^^

The top's ID register reads its 8-bit revision field from eight pairs of tie cells
(``u_apb_regs.g_revision[N].u_cell.tie_high`` and ``.tie_low``). In each pair one cell drives the
read logic and the other is open. The clock-tree stage places the pairs ahead of the clusters. Each
pair goes side by side in one row, on the two adjacent free sites nearest to where placement put the
driving cell, fixed and under ``dont_touch``, so that a change of metal alone can move any bit to the
other cell. In a trial the driving cells moved 0.81 um at most. The stage stops on a pair that lacks
a cell or has other than one driving cell.

Repair merges equal tie cells and removes open ones, so both cells of every pair must be under
``dont_touch`` from the floorplan on. In a trial without it, repair kept 10 of the 16 cells.

Measurement
^^^^^^^^^^^

``make check-spares`` reads the final DEF of each D0 level and finds the spares by name. Logic cells
are counted by the rules of the cell classes (section "Cells by class"), in which spare cells and
their ties form a class of their own and the revision cells count as logic. The distance runs from
the centre of every placed standard cell, fill, taps and spares left out, to the centre of the
nearest cluster, the mean of its cells' centres. The check fails under the density or over the
distance limit of the table above, on a cluster without both ties, and on a missing, unreadable or
empty layout. ``make check-spares-bad`` removes the clusters whose centres lie in the west end of the
slice's logic band (0 to 40 um by 20 to 70 um) and must see the check fail on distance, which a trial
read as 45.10 um against the limit of 21 um.

Change D1
---------

D1 is a change of the metal layers alone on D0's routed front end and top. From
D1 on a READ returns -127 for a stored -128, and ID reads 0x524D_4902 (Taormina-RMI
interface specification, section "READ results"). The RTL change stands behind
the define ``RMI_REVISION_D1``. It replaces 8'h80 by 8'h81 in every lane of the
result register's input, and it gives the revision cells 0x02. The slices do not
change, and D1's top uses D0's slice views.

D1's synthesis builds with D0's choices, so that its registers keep D0's names and
polarities. ``scripts/eco_cones.py`` compares the next-state function of every
register of D1's netlist with D0's, over the same leaves (input ports, register
outputs and the revision cells), and writes the changed registers' cones as a
patch.

The patch's inputs are tapped on D0's nets. A lane's bits reach its result
register from the ``rdx_data`` ports through port buffers, repeaters, an inverter
and hold buffers, and each net on the way is a candidate. The layout survey
(``eco/d1.tcl``) lists them with their drivers and pins, and takes for each input
the net whose pins lie nearest the registers that it feeds, one of the input's own
sense preferred up to 5 um. Nets behind a hold buffer or an x1 inverter are taken
only where a port offers nothing else, and then the shortest of them, because
those cells cannot drive a new branch within the 90 ps limit.

The patch meets a changed register at the input of the hold buffers that lead to
that register alone, or at the register where it has none (32 of the 64 have
them). Those buffers then drive the register from the patch's output as in D0,
every input of the patch passes them, and the register's own bit is taken from
the logic's own driver ahead of them. Taken behind them, the own bit left a hold
buffer driving a new branch (110.9 ps in run r020).

Synthesis maps the patch onto the spare masters alone (``scripts/eco_map.py``),
and again without each master that a mapping used, one master more each round,
up to three. The 64 lanes' cones share no gate, so each lane may take its cone
from any mapping, and from each mapping with a spare BUFx2 added in front of the
register. ``scripts/eco_assign.py`` chooses a cone and a spare for each gate. It
weighs every patch net by its half perimeter against the reach of its driver
(``eco/d1_reach.tsv``, read from the transition of the first D1 layouts), and
lets the lanes negotiate the spares: a lane pays for a spare that another holds
and for one that was contested before, until no spare is shared, and the
costliest lanes then try their neighbours' spares in pairs. ``eco/d1.tcl`` then
rewires the spares, the changed registers' inputs and the revision bits on D0's
routed database, takes up the wires of every touched net and routes them again.

After the route the change times the touched nets on sign-off's extraction
engine. Each net whose transition passes 85 ps hands the pins that the change
gave it to a free spare repeater: a BUFx2 on the net itself, or an INVx1 on the
input net of the inverter that drives it, so that the pins keep their sense. The
repeater taken is the one that leaves the larger of the two nets' half perimeter
smallest against its driver's reach, and none is taken where none does better
than the net as it is. The nets are routed again, for at most two rounds. The
change stops if a cell was added, moved or resized.

Sign-off of D1 uses its own configurations, whose frozen table holds base
layers, pins, pin order, outline and clock tree against D0's layout with no
exception, and whose equivalence reference is D1's synthesis.

In run r021 the change takes 470 of the front end's 1,311 spares (158 NOR2, 126
NAND2, 83 INV, 49 NOR3, 33 NAND3 and 21 BUFx2, five of them repeaters) and
rewires 534 cells. No touched net stands over 85 ps at SS after the repeaters.

.. figure:: images/d1_frontend_changed.png
   :width: 100%
   :alt: D1's front end with the changed nets in yellow and the clusters whose spares it uses ringed in magenta

   D1's front end after the change, over its layout dimmed (run r021). The 982 nets in yellow are those
   whose pins differ from D0's: the patch's 470 new nets, five of them behind repeaters, and 512 nets of
   D0 that gained or lost a pin (the taps, the nets that fed the changed registers or their hold buffers,
   and the nets that feed the repeaters). The clusters' 117 tie nets, which only lose the pins of the
   spares taken, are left out. The 470 spare cells that the change uses are magenta, and the 62 clusters
   that hold them are ringed.

Stepping E0
-----------

E0 is a full-layer stepping that carries D1's change and mends six rules that
the earlier revisions break (Taormina-RMI interface specification, section
"Revisions"). Its RTL is D1's with the define ``RMI_REVISION_E0``, and its ID
reads 0x524D_4903. The front end and the top are laid out afresh with D0's flow,
constraints and settings, spare cells and revision cells included, and the top
holds D0's slices, whose RTL is the same in every revision. The top keeps A0's
outline, pins and pin order, and the front end C0's outline. E0 is signed off
at B0's values, as D0 is. D1's change of the metal layers is not needed for E0,
and ``make signoff`` no longer builds it.

The front end builds a committed set in registers of its own and loads the
pending set from them whole at the edge that samples ``cfg_done``, so that
``cmd_ready`` no longer waits for the 52 cycles of the build. The build still
reads the committed values from registers loaded two cycles after ``cfg_load``,
because reading the top's ``cfg_*`` straight into the division steps missed the
front end's 250 ps input budget. Each row of the pending set holds its q and
whether q lies before the filler range, and the row's start position and
distances are formed from them at START. The rows of the build and of the
pending set then hold 368 bits, 56 more than D1's pending rows. ``start_small`` is loaded one edge ahead of the rest, because
``opd_ready`` reads it in the cycle that accepts a START. The front end has 157
more flip-flops than D1's (7,497).

The other five mends are small. The term of ``opd_ready`` for a block of one
beat counts only an accepted START. The clear of SAT_EVENTS comes 5 edges after
``st_start`` in place of 4. With the last word of a block on the write lanes at
edge g, the START is accepted at g+2 at the earliest, and the word's saturation
count passes the bank and slice registers and the top's two sum stages to be
added at g+9, where the clear now lands and wins. The other counters were
checked against the same order and need no change: the front end clears them at
the edge after the START's, and their last contribution from the block before
lands by that edge. The clear pattern's end is held at 32,768, so a rejected
set with fstart + flen above 65,535 no longer loses bit 16 of the end. The
status crossing captures no snapshot while the core domain is in reset, so the
APB side never copies a snapshot that changes under it. The configuration
crossing takes a write of CTRL.COMMIT = 1 only while COMMIT reads 0. A write
taken while a commit was in progress was held until the acknowledge fell, and
then sent the held set a second time.
