Taormina-RMI interface specification
====================================

Taormina-RMI is seen by the DSP core as three ports on the core clock ``clk``:
an operand port that takes 64 LLRs per beat, a command port for START and READ,
and a result port that returns 64 LLRs per READ. Software configures it and
reads its status through an APB4 slave port on ``pclk`` (AMBA APB Protocol
Specification). Every LLR is a signed 8-bit two's complement number. This
document gives everything that can be observed at these ports, and the
Taormina-RMI specification describes the design behind them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in mode ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``opd_valid``
     - in
     - 1
     - ``clk``
     - An operand beat is offered
   * - ``opd_ready``
     - out
     - 1
     - ``clk``
     - The slot accepts a beat (register output)
   * - ``opd_data``
     - in
     - 512
     - ``clk``
     - 64 LLRs, lane l at ``opd_data[8l+7:8l]``
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - A command is offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - The slot accepts a command (register output)
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - Command code
   * - ``cmd_arg``
     - in
     - 16
     - ``clk``
     - Command argument
   * - ``cmd_tag``
     - in
     - 6
     - ``clk``
     - Tag returned with a READ's result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A READ result is present, for one cycle
   * - ``res_tag``
     - out
     - 6
     - ``clk``
     - The READ's ``cmd_tag``
   * - ``res_data``
     - out
     - 512
     - ``clk``
     - 64 LLRs, lane l at ``res_data[8l+7:8l]``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 transfer control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Write strobes, one per byte
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete (register output)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer error
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode
   * - ``scan_in``
     - in
     - 24
     - per chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - per chain
     - Scan chain outputs

The result port has no ready signal, because the core's scoreboard writes the
result back at a fixed time.

Pin order on the north edge
---------------------------

The operand, command and result ports are on the north edge in the register
file's lane order. From west to east the pins are lanes 0 to 31, the control
group, and lanes 32 to 63. Lane l occupies 16 pins, ``opd_data[8l]`` to
``opd_data[8l+7]`` followed by ``res_data[8l]`` to ``res_data[8l+7]``. The
control group holds 35 pins in this order, each bus with its lowest bit to the
west: ``opd_valid``, ``opd_ready``, ``cmd_valid``, ``cmd_ready``,
``cmd_op[1:0]``, ``cmd_arg[15:0]``, ``cmd_tag[5:0]``, ``res_valid``,
``res_tag[5:0]``. APB, clocks, resets and test ports are on the west edge.

Transfers
---------

A transfer takes place at each rising edge of ``clk`` at which valid and ready
are both high. ``opd_ready`` and ``cmd_ready`` are register outputs and never
depend on valid in the same cycle. The slot places no rule on valid, which may be
raised or lowered at any edge, and the payload may change while valid is high
and ready is low.

Operand beats
-------------

Operand beats belong to a block, which is opened by an accepted START and has
ceil(E/64) beats, where E is that of the active set. Beat b of the block carries
f indices 64b to 64b+63, and lane l carries f index n = 64b + l. Lanes whose f
index is E or more are ignored.

``opd_ready`` follows these rules:

* It is low after reset and stays low until a START is accepted.
* It can be high only while a block is open and has beats left. It rises at the
  earliest in the cycle after the START is accepted.
* It is low from the edge that accepts a block's last beat until the next START
  is accepted.
* While a block is open it falls whenever the front end cannot take another
  beat, for at most 89 cycles at a time.
* While a block is open and ``cmd_ready`` is high, it is high from the second
  cycle after the START, except that with one beat left it is high only in
  every other cycle. Before E0, with a pending set of one beat, it is also low
  in the cycle after every accepted command, READs included (section
  "Revisions").

A START that fails the configuration check opens a dropping block. Its
ceil(E/64) beats, counted with the rejected set's E (none if E is 0), are
accepted and dropped, and ``opd_ready`` is then low until the next START. Beats
offered while ``opd_ready`` is low are simply not accepted and have no effect.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - ``cmd_op``
     - Command
     - ``cmd_arg``
     - Effect
   * - 1
     - START
     - [0] = 1 clears the buffer, 0 keeps it for HARQ combining
     - Copies the pending set to the active set, checks it and opens a block
   * - 2
     - READ
     - [11:0] = word address w
     - Returns the 64 LLRs at positions 8w to 8w+63 (modulo 32,768)
   * - 0, 3
     - illegal
     - ignored
     - Accepted and dropped, sets STATUS.err_cmd

Unused bits of ``cmd_arg`` are ignored, and ``cmd_tag`` is ignored except by
READ. A START copies the pending set to the active set and clears STATUS.err_cmd,
STATUS.err_cfg and every counter in any case. If the set passes the check in the
section on configuration, the block opens, and a START with clear makes every
position read as the clear pattern. If it fails, STATUS.err_cfg is set, the
buffer is neither cleared nor written, and a dropping block opens.

``cmd_ready`` is low only while the core domain is in reset, in the cycle after
an edge that accepts a beat, and while a write word is queued, carried in a
packer or in flight to an SRAM. Before E0 it is also low for 52 cycles while the
core domain builds a committed set, which a commit or the resend after a core
reset starts (section "Revisions"). It is therefore low in the cycle after every
edge that accepts a beat, dropped beats included, and stays low until all of
that beat's words have left the front end's write lanes,
early enough that each reaches its SRAM before the SRAM read of any command
accepted after it. STATUS.busy can therefore still read 1 for up to 5 cycles
while ``cmd_ready`` is high. A carried partial word is written out in any cycle
in which no beat is accepted, so ``cmd_ready`` always rises once beats stop
arriving, at most 159 cycles after the last accepted beat. While the core offers
a beat in every cycle of an open block, ``cmd_ready`` stays low, and the core
must pause the operand port to issue a READ within a block. READs can be issued
back to back, one per cycle.

READ results
------------

A READ accepted at edge a loads the result registers at edge a+7, so
``res_valid`` is high in the cycle that follows and the core samples it at edge
a+8. The latency, counted from the accepting edge to the edge that loads the
result, is exactly 7 cycles, and the core's limit is 8. ``res_valid`` is high for
one cycle per READ, and results come in the order of the READs. ``res_tag``
equals the READ's ``cmd_tag``, and lane l of ``res_data`` is the LLR at position
(8w + l) mod 32,768. ``res_tag`` and ``res_data`` have no meaning while
``res_valid`` is low.

The decoder that reads the buffer from D1 on takes each LLR as a sign and a 7-bit
magnitude, which has no code for -128. From D1 on, a READ therefore returns -127
in every lane whose stored value is -128. The buffer still stores -128, and
combining, SAT_EVENTS, the clear pattern and CFG_FILLER_VALUE are unchanged in
every revision (section "Revisions").

Buffer mapping
--------------

The buffer holds 32,768 LLRs at positions p = 0 to 32,767. The active set gives
E, Qm, k0, Ncb, the filler start fstart, the filler length flen and the filler
value. Positions fstart to fstart + flen - 1 are filler, and N' = Ncb - flen is
the number of positions that take LLRs. An LLR with f index n (n < E) goes to
its position in these steps, which invert the bit interleaving and bit
selection of 3GPP TS 38.212, sections 5.4.2.2 and 5.4.2.1:

1. Row j = n mod Qm and column c = n div Qm. The LLR is e index j x E/Qm + c.
2. The compressed index is q = (q0 + j x E/Qm + c) mod N', where q0 is k0
   mapped as in the table below.
3. The position is p = q if q < fstart, and p = q + flen otherwise.
4. The LLR is combined into position p as sat8(old + LLR), where sat8 clamps to
   -128 and +127.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - k0
     - q0
   * - k0 < fstart
     - k0
   * - fstart <= k0 < fstart + flen
     - fstart
   * - k0 >= fstart + flen
     - k0 - flen

For example, with Qm = 2, E = 8, Ncb = 20, fstart = 10, flen = 4 and k0 = 12,
N' is 16 and q0 is 10 (k0 lies in the filler range), and E/Qm is 4:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12 16

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
   * - Row, column
     - 0, 0
     - 1, 0
     - 0, 1
     - 1, 1
     - 0, 2
     - 1, 2
     - 0, 3 and 1, 3
   * - q
     - 10
     - 14
     - 11
     - 15
     - 12
     - 0
     - 13 and 1
   * - p
     - 14
     - 18
     - 15
     - 19
     - 16
     - 0
     - 17 and 1

The buffer keeps one written bit per word of eight positions. A START with clear
and a core reset reset all of them. An unwritten word reads, for a READ and for
a combine, as the clear pattern of the active set at that time, which is the
filler value at positions fstart <= p < fstart + flen and 0 elsewhere. The first
combine into an unwritten word writes all eight of its positions and sets its
bit. Positions that no LLR reaches (punctured positions and positions at or
beyond Ncb) therefore read 0 after a START with clear, and filler positions read
the filler value. A START without clear keeps the written bits, so a block
combines into the values that earlier blocks left.

Registers
---------

Registers are 32 bits at word-aligned byte offsets from the slot's base, and an
address whose ``apb_paddr[1:0]`` is not 0 is unmapped. ``apb_pstrb`` is honored
per byte on writes, and ``apb_pprot`` is ignored. Bits outside a register's
fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 19 8 9 12 43

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - RW
     - [0]
     - 0
     - COMMIT. Writing 1 commits the set, and it reads 1 until the core
       domain has taken the set as its pending set.
   * - 0x04
     - CFG_E
     - RW
     - [19:0]
     - 0
     - E, LLRs in the block
   * - 0x08
     - CFG_QM
     - RW
     - [3:0]
     - 0
     - Qm, 1, 2, 4, 6 or 8
   * - 0x0C
     - CFG_K0
     - RW
     - [14:0]
     - 0
     - k0, computed by software
   * - 0x10
     - CFG_NCB
     - RW
     - [15:0]
     - 0
     - Ncb, at most 32,768
   * - 0x14
     - CFG_FILLER_START
     - RW
     - [14:0]
     - 0
     - fstart
   * - 0x18
     - CFG_FILLER_LEN
     - RW
     - [15:0]
     - 0
     - flen
   * - 0x1C
     - CFG_FILLER_VALUE
     - RW
     - [7:0]
     - 0x7F
     - Filler value, signed
   * - 0x20
     - STATUS
     - RO
     - [3:0]
     - 0
     - [0] busy, [1] err_cmd, [2] err_cfg, [3] core_reset
   * - 0x24
     - LLR_COUNT
     - RO
     - [31:0]
     - 0
     - LLRs combined into the buffer
   * - 0x28
     - BEAT_COUNT
     - RO
     - [31:0]
     - 0
     - Operand beats accepted
   * - 0x2C
     - STALL_CYCLES
     - RO
     - [31:0]
     - 0
     - Cycles with ``opd_valid`` high and ``opd_ready`` low while a block is
       open
   * - 0x30
     - CONFLICT_CYCLES
     - RO
     - [31:0]
     - 0
     - Cycles in which the arbiter left a queue head waiting for a bank
   * - 0x34
     - SAT_EVENTS
     - RO
     - [31:0]
     - 0
     - LLR additions that saturated
   * - 0x38
     - ID
     - RO
     - [31:0]
     - 0x524D_4901
     - Identification. Bits [7:0] give the revision (section "Revisions")

``apb_pready`` is high in every access phase while the APB logic is out of
reset, so every transfer takes two ``pclk`` cycles. ``apb_prdata`` gives the
register as it stood at the edge that ends the setup phase. In an access that
waits for ``apb_pready``, it gives the register as it stood at the edge at which
``apb_pready`` rises. ``apb_pslverr`` is valid in the access phase. It is 1 in
the cases below, and the transfer then has no effect and returns
``apb_prdata`` = 0. Every other transfer completes with ``apb_pslverr`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Result
   * - Read or write of any address not listed in the register map
     - ``apb_pslverr`` = 1
   * - Write to STATUS, a counter or ID
     - ``apb_pslverr`` = 1
   * - Write to a CFG register while COMMIT reads 1
     - ``apb_pslverr`` = 1
   * - Write to CTRL while COMMIT reads 1
     - No effect from E0 on (section "Revisions"), ``apb_pslverr`` = 0
   * - Write of 0 to COMMIT
     - No effect, ``apb_pslverr`` = 0

Configuration
-------------

The code block parameters pass through three sets. The APB registers hold the
set that software writes. Writing CTRL.COMMIT = 1 hands that whole set to the
core domain, and COMMIT reads 1 until the core domain has taken it as its
pending set. The pending set becomes the active set at the next START, in
command order with READs, and the active set is what the address generators,
the clear pattern and the filler substitution use until the following START.
Committing the next block's set therefore never changes the block being
received or read.

Software writes the CFG registers, writes COMMIT = 1, polls until COMMIT reads 0,
and then issues START. COMMIT reads 0 at most 11 ``pclk`` periods after the
write that sets it, and at most 23 after ``rst_n`` rises with a set held. A START
accepted before COMMIT clears uses the previous pending set or the new one,
whole. The APB side keeps the last committed set, and resends it whenever the
core domain leaves reset.

START checks the active set. Every condition must hold, or the START is
rejected:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Field
     - Condition
   * - Qm
     - 1, 2, 4, 6 or 8
   * - E
     - E != 0 and E mod Qm = 0
   * - Ncb
     - 0 < Ncb <= 32,768
   * - k0
     - k0 < Ncb
   * - Filler range
     - fstart + flen <= Ncb and flen < Ncb

Status
------

The status registers show a snapshot of the core domain, renewed continuously by
a handshake between the clocks. Each snapshot captures every status field at one
``clk`` edge, and two reads can return different snapshots. A status read never
waits on ``clk``. In mode ``func``, while both clocks run and STATUS.core_reset
reads 0, a snapshot is at most 12 ``pclk`` periods old when it is read, so
software and the testbench must allow 12 ``pclk`` periods after an event before
expecting it in a status register. Until the first snapshot after an APB reset, the status
registers read their reset values.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - STATUS.busy
     - A block is open, or a write word is queued, carried or in flight
   * - STATUS.err_cmd
     - An illegal command has been accepted since the last START
   * - STATUS.err_cfg
     - The last START was rejected
   * - STATUS.core_reset
     - Set within 4 ``pclk`` edges after ``rst_n`` falls, and cleared by the
       first snapshot taken after the core domain has left reset
   * - LLR_COUNT
     - LLRs with f index below E in the accepted beats of a legal block
   * - BEAT_COUNT
     - Accepted beats, dropped beats included
   * - STALL_CYCLES
     - A block counts as open from its START until its last beat is accepted,
       dropping blocks included. The cycle that ends at the START's edge is not
       counted.
   * - CONFLICT_CYCLES
     - Cycles in which at least one queue head was refused by the arbiter. Its
       value depends on the queues' timing. It is 0 for a block with Qm other
       than 6 in which the words of every beat fall in distinct banks and no
       run is split.
   * - SAT_EVENTS
     - Additions whose exact sum lay outside -128 to +127

The counters count from the last START and wrap modulo 2^32. A START and a core
reset clear them. A START clears SAT_EVENTS 6 cycles after the other counters (5
before E0), so a snapshot taken in between gives the new block's counts beside
the previous block's SAT_EVENTS. After a complete legal block, LLR_COUNT equals
E and BEAT_COUNT equals ceil(E/64).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Several LLRs for one position (repetition, from one row or several)
     - The order is free. With start value a, sum P of the positive
       contributions and sum N of the negative ones, every value v with
       clamp(clamp(a + P) + N) <= v <= clamp(clamp(a + N) + P) is accepted,
       where clamp limits to -128 and +127. The start value is the position's
       value before the first of these contributions (the clear pattern after a
       START with clear).
   * - A command and an operand beat accepted at the same edge
     - The command takes effect first. A READ does not see the beat. A START
       (possible only while a block is open) opens the new block, and the beat
       is its beat 0.
   * - READ and writes
     - A READ sees every LLR of the beats accepted before its edge and none of
       those accepted at or after it.
   * - START and writes
     - Every word of the beats accepted before the START is written before the
       START takes effect, so a START with clear clears it too. SAT_EVENTS of
       the new block counts none of their saturations (before E0 it may count
       those of the last word, section "Revisions").
   * - START while a block is open, legal or dropping
     - The open block ends at once and its remaining beats are no longer
       expected. The new START opens its own block. After cutting a block short,
       the core must offer the next block's beats only once its START has been
       accepted: while the cut block's words drain, ``cmd_ready`` is low and
       ``opd_ready`` stays high, so a beat offered beside the waiting START is
       taken as a beat of the open block.
   * - READ before START
     - The READ returns the buffer as it stood before the START, with the
       previous active set's clear pattern in every unwritten word, even when
       the START follows in the next cycle.
   * - READ after START
     - The READ sees the new active set's clear pattern in every unwritten word,
       and after a START with clear, every word is unwritten.
   * - READs in sequence
     - Results come in the order of the READs, one per cycle when issued one per
       cycle.
   * - COMMIT and START
     - A START uses the pending set, a set taken at the START's own edge
       included. A START accepted before COMMIT clears uses the previous
       pending set or the new one, whole.
   * - COMMIT while a block is received or read
     - No effect on the active set, the open block or any READ. From E0 on
       it does not lower ``cmd_ready`` or ``opd_ready`` either.
   * - Illegal command (``cmd_op`` 0 or 3)
     - Accepted and dropped. STATUS.err_cmd is set until the next START. The
       buffer, the open block and the counters are unchanged.
   * - START with a set that fails the check
     - STATUS.err_cfg is set, the active set takes the rejected values (and so
       the clear pattern follows them, with its end held at 32,768 from E0 on),
       the buffer is neither cleared nor written, and a dropping block opens.
   * - Beats offered before the first START or after a block's last beat
     - Not accepted until a START is accepted, and without effect
   * - READ of positions that no LLR of the open block reaches
     - Returns the stored value, or the clear pattern if the word is unwritten
   * - READ of a position that holds -128 (by saturation, a filler value of
       0x80 or HARQ combining)
     - Returns -128 up to D0 and -127 from D1 on. The position keeps -128, and a
       later combination starts from -128
   * - APB access while the core domain is in reset
     - Completes by the rules above. Status reads return the last snapshot
       taken before the core domain entered reset, with STATUS.core_reset = 1
       (from E0 on, section "Revisions"). A set committed during the reset is
       taken after the core domain leaves reset.
   * - Core ports while the APB side is in reset
     - Unaffected. A commit in progress is either taken whole or not at all, so
       the pending set is never a mixture of two sets.
   * - Transfers accepted after a reset pin falls and before ready falls
     - Discarded by the reset (see the section on resets)

Resets
------

Each reset pin is asynchronous and is synchronized inside the slot by two flops
with no asynchronous path to any output. The ready outputs fall before the logic
behind them enters reset and rise after it has left, so no port accepts a
transfer while the logic behind it is in reset. Both clocks must run while
either reset is asserted. Either clock may stop outside reset. Transfers between
the clocks then wait until it runs again.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect in its own domain
     - What the other domain sees
   * - ``rst_n`` alone
     - Clears the front end, the slices' pipelines and written bits (so every
       word reads 0 until it is written again) and the top's core side. The
       pending and active sets return to reset values, which fail the START
       check. Words, commands and READs in flight are lost, and ``res_valid``
       stays low until a READ is accepted after the reset. A READ accepted
       before ``rst_n`` falls returns its correct result at edge a+8, or none.
     - STATUS.core_reset is set. If a set is held, COMMIT reads 1 from the
       same point until the resent set has been taken after the core domain
       leaves reset. APB transfers complete normally throughout.
   * - ``presetn`` alone
     - Returns every APB register to its reset value, with COMMIT = 0 and no
       held set.
     - Nothing at the core ports. The core domain keeps its pending and active
       sets and runs on. A later core reset leaves it with reset values until
       software commits a set again.
   * - Both
     - Both domains as above
     - Not applicable. After release COMMIT reads 0 and no set is held.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Bound
   * - ``cmd_ready`` and ``opd_ready`` fall after ``rst_n`` falls
     - by the 5th ``clk`` edge
   * - ``cmd_ready`` rises after ``rst_n`` rises (``opd_ready`` waits for START)
     - by the 8th ``clk`` edge
   * - ``apb_pready`` falls after ``presetn`` falls
     - by the 4th ``pclk`` edge
   * - ``apb_pready`` rises after ``presetn`` rises
     - by the 5th ``pclk`` edge

A transfer accepted in the cycles between a reset pin falling and its ready
falling is discarded. A beat or command is lost. An APB write is overwritten by
the register's reset value, and a commit that such a write starts is taken whole
or not at all. An access offered in the first cycle after a reset pin rises
waits until ready rises and then completes normally.

Each reset must be held low for at least 4 ``pclk`` periods plus 8 ``clk``
periods. The ``clk`` part lets the reset pass the synchronizer and the registered
reset of the partitions, and clear every pipeline after the ready registers. The
``pclk`` part lets the other side of the crossings see the reset and return its
handshakes to idle, and for ``rst_n`` it lets the APB side set COMMIT before the
core domain can accept a START again. Both resets may be asserted and released
in any order.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Mode ``func``
     - Mode ``shift``
   * - ``rst_n``
     - 48 ns
     - 120 ns
   * - ``presetn``
     - 48 ns
     - 120 ns

In mode ``shift`` both clocks run at 100 MHz, and ``test_mode`` bypasses the
reset synchronizers.

Revisions
---------

Each revision reads its own value in bits [7:0] of ID. D1 changes the READ
result of a stored -128, and E0 carries D1's change and mends six rules that
the earlier revisions break. The table gives what each revision does where they
differ.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Rule
     - A0, B0, C0, D0 and D1
     - E0
   * - ID
     - 0x524D_4901, and 0x524D_4902 in D1
     - 0x524D_4903
   * - READ of a stored -128 (section "READ results")
     - -128, and -127 in D1
     - -127
   * - ``cmd_ready`` while a committed set is built (section "Commands")
     - Low for 52 cycles from about 25 ``clk`` cycles after the setup phase of
       the CTRL write, and after a core reset with a set held, so READs are
       not taken back to back and a drain can last 52 cycles longer
     - Unaffected. A START accepted before the edge that loads the new set
       uses the previous set, and one at or after it the new set
   * - ``opd_ready`` with a pending set of one beat (section "Operand beats")
     - Low in the cycle after every accepted command, READs and illegal
       commands included
     - Low only after an accepted START of a one-beat block
   * - SAT_EVENTS after a START (section "Status")
     - May count the saturations of the last word of the block before, when
       the START is accepted in the first cycle that ``cmd_ready`` is high
     - Counts the new block's saturations alone
   * - Clear pattern of a rejected set with fstart + flen above 65,535
       (section "Buffer mapping")
     - Empty filler range, since bit 16 of the end is dropped
     - Filler value from fstart to position 32,767
   * - Status reads during a core reset (section "Where requests meet")
     - May return a snapshot taken inside the reset, with cleared counts, or
       one copied while it changes
     - The last snapshot taken before the reset
   * - Write of CTRL.COMMIT = 1 while COMMIT reads 1 (section "Registers")
     - The set is committed once more after the commit in progress, so COMMIT
       reads 1 for up to about 22 ``pclk`` periods after the first write, and
       for as long as such writes go on. The second commit's build holds
       ``cmd_ready`` low for another 52 cycles
     - No effect

Scan and test
-------------

In mode ``func``, ``scan_en`` and ``test_mode`` must be 0. In mode ``shift``,
both are 1 and both clocks run at 100 MHz. ``test_mode`` forces every clock
gate on and bypasses the reset synchronizers. Every flop except the synchronizer
stages is on a chain, and each chain holds flops of one clock.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 3
     - ``rmi_frontend``
     - ``clk``
   * - 4 + 4s to 7 + 4s
     - ``rmi_slice`` with ``slice_id`` s (s = 0 to 3)
     - ``clk``
   * - 20 to 22
     - ``rmi_top``
     - ``clk``
   * - 23
     - ``rmi_top``
     - ``pclk``

The PDK's scan flop has only an inverted output, so each flop inverts the data
that passes through it, and a chain's output polarity follows the parity of its
length. The chains are stitched after placement.

The partitions' own ports are given in the Taormina-RMI integration notes,
section "Partition ports".
