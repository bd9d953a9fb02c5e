#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

BEAT_LLRS = 64
WORD_LLRS = 8
WORDS = 4096
QUEUES = 8
WRITE_LATENCY = 5
SUSTAINED_FLOOR = 56.0
PEAK_FLOOR = 64.0

REVISIONS = ("A0", "B0", "C0", "D0", "D1")
ID_BASE = 0x524D_4900
LLR_MIN = -128

# from D1 on, the decoder behind the buffer takes sign and a 7-bit magnitude
SIGN_MAGNITUDE = {"D1"}

SWIZZLES = {
    "gray": lambda row: (row & 7) ^ ((row & 7) >> 1),
    "plain": lambda row: row & 7,
    "fold": lambda row: (row & 7) ^ ((row >> 3) & 7),
}


def package_depth(path):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"error: no QUEUE_DEPTH in {path}")
    return int(match.group(1))


def bank_of(word, swz):
    row = word >> 5
    return (word & 3, ((word >> 2) & 7) ^ swz(row))


def read_failures(swz):
    failing = 0
    for start in range(WORDS):
        banks = {bank_of((start + i) % WORDS, swz) for i in range(8)}
        if len(banks) != 8:
            failing += 1
    return failing


def id_value(revision):
    return ID_BASE | (2 if revision in SIGN_MAGNITUDE else 1)


def read_llr(stored, revision):
    if revision in SIGN_MAGNITUDE and stored == LLR_MIN:
        return LLR_MIN + 1
    return stored


class Block:
    def __init__(self, row):
        self.qm = int(row["qm"])
        self.e = int(row["e"])
        self.k0 = int(row["k0"])
        self.ncb = int(row["ncb"])
        self.fstart = int(row["filler_start"])
        self.flen = int(row["filler_len"])
        self.beats = -(-self.e // BEAT_LLRS)
        self.per_row = self.e // self.qm
        self.compressed = self.ncb - self.flen
        if self.k0 < self.fstart:
            self.q0 = self.k0
        elif self.k0 < self.fstart + self.flen:
            self.q0 = self.fstart
        else:
            self.q0 = self.k0 - self.flen

    def position(self, row, column):
        q = (self.q0 + row * self.per_row + column) % self.compressed
        return q if q < self.fstart else q + self.flen


def read_workload(path):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    fields = ["bg", "zc", "kprime", "rv", "qm", "e", "k0", "ncb", "filler_start", "filler_len", "filler_value", "clear"]
    return [Block(row) for row in csv.DictReader(lines, fieldnames=fields)]


class Packer:
    def __init__(self, block):
        self.block = block
        self.carried = [None] * block.qm

    def carried_words(self):
        return sum(1 for word in self.carried if word is not None)

    def flush(self):
        words = [(word, len(lanes)) for word, lanes in filter(None, self.carried)]
        self.carried = [None] * self.block.qm
        return words

    def pack(self, beat):
        block = self.block
        words = []
        worst = 0
        first = beat * BEAT_LLRS
        last = min(first + BEAT_LLRS, block.e)
        for row in range(block.qm):
            start = (first - row + block.qm - 1) // block.qm
            end = (last - row + block.qm - 1) // block.qm
            if start >= end:
                continue
            carried = self.carried[row]
            previous = None
            splits = 0
            for column in range(start, end):
                p = block.position(row, column)
                if previous is not None and p != previous + 1:
                    splits += 1
                previous = p
                word = p >> 3
                if carried is not None and carried[0] != word:
                    words.append((carried[0], len(carried[1])))
                    carried = None
                if carried is None:
                    carried = (word, set())
                carried[1].add(p & 7)
            worst = max(worst, splits)
            if end < block.per_row and (block.position(row, end) >> 3) == carried[0]:
                self.carried[row] = carried
            else:
                words.append((carried[0], len(carried[1])))
                self.carried[row] = None
        return words, worst


class Options:
    def __init__(self, **values):
        self.depth = 3
        self.stages = 4
        self.swz = SWIZZLES["gray"]
        self.flush = "bubble"
        self.space = "start"
        self.ties = "index"
        self.rotate = "cycle"
        self.reads = 0
        self.conflicts = True
        self.split_cost = True
        self.__dict__.update(values)


class Result:
    def __init__(self):
        self.blocks = []
        self.words = 0
        self.partial_words = 0
        self.conflict_cycles = 0
        self.split_cycles = 0
        self.queue_stalls = 0
        self.flushes = 0
        self.placed = 0


def simulate(blocks, options):
    port = collections.deque()
    stages = [None] * (options.stages - 2)
    packed = None
    queues = [collections.deque() for _ in range(QUEUES)]
    in_flight = collections.deque()
    result = Result()

    commands = ["start"]
    offered_from = 0
    cmd_ready = True
    opd_ready = False
    block = None
    packer = None
    record = None
    opened = 0
    beats_accepted = 0
    priority = 0
    deal_pointer = 0
    split_wait = 0
    flush_request = False
    cycle = 0

    def drained():
        return (not port and all(stage is None for stage in stages) and packed is None
                and not any(queues) and not in_flight and (packer is None or packer.carried_words() == 0))

    while True:
        # command port
        if commands and cycle >= offered_from and cmd_ready:
            if commands.pop(0) == "start":
                block = blocks[opened]
                opened += 1
                packer = Packer(block)
                beats_accepted = 0
                record = {"block": block, "offered": offered_from}
                result.blocks.append(record)
            else:
                offered_from = cycle + 1

        # operand port
        beat_taken = opd_ready
        if beat_taken:
            beats_accepted += 1
            record.setdefault("first", cycle)
            if beats_accepted == block.beats:
                record["last"] = cycle
                if opened < len(blocks):
                    commands = ["read"] * options.reads + ["start"]
                    offered_from = cycle + 1
        else:
            flush_request = True

        # arbiter over the queue heads
        granted = [False] * QUEUES
        busy = set()
        waited = False
        for offset in range(QUEUES):
            index = (priority + offset) % QUEUES
            if not queues[index]:
                continue
            bank = queues[index][0]
            if options.conflicts and bank in busy:
                waited = True
                continue
            busy.add(bank)
            granted[index] = True
        result.conflict_cycles += waited
        if options.rotate == "cycle" or waited:
            priority = (priority + 1) % QUEUES

        # queue space for the packer output
        enable = True
        push = None
        if packed is not None:
            words, splits = packed
            if options.split_cost and split_wait < splits:
                split_wait += 1
                enable = False
                result.split_cycles += 1
            else:
                room = []
                for index in range(QUEUES):
                    free = options.depth - len(queues[index])
                    if options.space == "pops" and granted[index]:
                        free += 1
                    room.append(min(2, free))
                if sum(room) >= len(words):
                    push = (words, room)
                else:
                    enable = False
                    result.queue_stalls += 1

        # clock edge
        for index in range(QUEUES):
            if granted[index]:
                queues[index].popleft()
                in_flight.append(cycle + WRITE_LATENCY)
        while in_flight and in_flight[0] <= cycle:
            in_flight.popleft()

        if push is not None:
            words, room = push
            dealt = [0] * QUEUES
            order = [(deal_pointer + i) % QUEUES for i in range(QUEUES)] if options.ties == "rotate" else list(range(QUEUES))
            for word, lanes in words:
                choice = min((i for i in order if dealt[i] < room[i]), key=lambda i: len(queues[i]) + dealt[i])
                dealt[choice] += 1
                queues[choice].append(bank_of(word, options.swz))
                result.words += 1
                result.partial_words += lanes < WORD_LLRS
                result.placed += lanes
            deal_pointer = (deal_pointer + len(words)) % QUEUES
            split_wait = 0

        if enable:
            leaving = stages[-1] if stages else (port[0] if port else None)
            carried = packer is not None and packer.carried_words() > 0
            if options.flush == "port" and flush_request and carried:
                # the flush takes the packer for this edge and the beats behind it hold
                packed = (packer.flush(), 0)
                result.flushes += 1
            else:
                if stages:
                    stages = [port.popleft() if port else None] + stages[:-1]
                elif port:
                    port.popleft()
                if leaving is not None:
                    packed = packer.pack(leaving)
                elif carried:
                    packed = (packer.flush(), 0)
                    result.flushes += 1
                else:
                    packed = None
            flush_request = False

        if beat_taken:
            port.append(beats_accepted - 1)

        # ready registers
        cmd_ready = not beat_taken and drained()
        opd_ready = block is not None and beats_accepted < block.beats and len(port) < 2

        cycle += 1
        if opened == len(blocks) and beats_accepted == block.beats and drained():
            accepted = sum(item.e for item in blocks)
            if result.placed != accepted:
                sys.exit(f"error: {result.placed} LLRs placed for {accepted} accepted")
            return result
        if cycle > 10_000_000:
            sys.exit("error: simulation did not finish")


def sustained(result):
    llrs = sum(record["block"].e for record in result.blocks)
    cycles = sum(record["last"] - record["offered"] + 1 for record in result.blocks)
    return llrs / cycles, llrs, cycles


def peak(options):
    stream = Block({"qm": 1, "e": 32768, "k0": 0, "ncb": 32768, "filler_start": 0, "filler_len": 0})
    result = simulate([stream], options)
    record = result.blocks[0]
    return stream.e / (record["last"] - record["first"] + 1)


def variant(options, **changes):
    return Options(**{**options.__dict__, **changes})


def losses(blocks, options):
    # remove one cause at a time: bank conflicts, then the split cost
    full = simulate(blocks, options)
    free_banks = simulate(blocks, variant(options, conflicts=False))
    free_splits = simulate(blocks, variant(options, conflicts=False, split_cost=False))
    ideal = sum(1 + block.beats for block in blocks)
    total = sustained(full)[2]
    drain = sum(record["first"] - record["offered"] - 1 for record in free_splits.blocks)
    rows = [
        ("bank conflicts", total - sustained(free_banks)[2]),
        ("split runs", sustained(free_banks)[2] - sustained(free_splits)[2]),
        ("queue space", sustained(free_splits)[2] - ideal - drain),
        ("drain before START", drain),
    ]
    return full, ideal, total, rows


def main():
    parser = argparse.ArgumentParser(description="cycle model of the write path")
    parser.add_argument("-w", "--workload", type=pathlib.Path, default=ROOT / "tests" / "cases" / "workload.csv")
    parser.add_argument("-p", "--package", type=pathlib.Path, default=ROOT / "rtl" / "rmi_pkg.sv")
    parser.add_argument("-d", "--depth", type=int, help="queue depth to check (default: the package's QUEUE_DEPTH)")
    parser.add_argument("-s", "--swizzle", choices=sorted(SWIZZLES), default="gray")
    parser.add_argument("-n", "--stages", type=int, default=4, help="registers from the operand port to the packer")
    parser.add_argument("-f", "--flush", choices=["bubble", "port"], default="bubble")
    parser.add_argument("-c", "--space", choices=["start", "pops"], default="start")
    parser.add_argument("-t", "--ties", choices=["index", "rotate"], default="index")
    parser.add_argument("-a", "--arbiter", choices=["cycle", "conflict"], default="cycle",
                        help="when the arbiter's first priority moves on")
    parser.add_argument("-r", "--reads", type=int, default=0, help="READs issued after each block before the next START")
    parser.add_argument("--revision", choices=REVISIONS, default="A0",
                        help="revision whose READ values and ID are given")
    args = parser.parse_args()
    if args.stages < 2:
        parser.error("the port and the packer take at least two registers")

    depth = args.depth if args.depth is not None else package_depth(args.package)
    blocks = read_workload(args.workload)
    common = dict(swz=SWIZZLES[args.swizzle], stages=args.stages, flush=args.flush,
                  space=args.space, ties=args.ties, rotate=args.arbiter, reads=args.reads)
    failed = []

    print("bank swizzle, READ start addresses with a bank collision (of 4096)")
    for name in ("gray", "plain", "fold"):
        count = read_failures(SWIZZLES[name])
        mark = "  <- checked" if name == args.swizzle else ""
        print(f"  {name:6s} {count:5d}{mark}")
        if name == args.swizzle and count:
            failed.append(f"swizzle {name}: {count} READ addresses collide")

    print()
    print("READ of a stored -128, and ID, by revision")
    for name in REVISIONS:
        mark = "  <- chosen" if name == args.revision else ""
        print(f"  {name:3s} {read_llr(LLR_MIN, name):5d}  0x{id_value(name):08X}{mark}")

    print()
    print("throughput, LLRs per cycle")
    print(f"  {'depth':>5s} {'sustained':>10s} {'READ first':>10s} {'peak':>7s}")
    chosen = None
    for size in (2, 3, 4):
        options = Options(depth=size, **common)
        result = simulate(blocks, options)
        value = sustained(result)[0]
        with_read = sustained(simulate(blocks, variant(options, reads=max(1, args.reads))))[0]
        top = peak(options)
        print(f"  {size:5d} {value:10.2f} {with_read:10.2f} {top:7.2f}")
        if size == depth:
            chosen = (value, top)
    if chosen is None:
        options = Options(depth=depth, **common)
        chosen = (sustained(simulate(blocks, options))[0], peak(options))
        print(f"  {depth:5d} {chosen[0]:10.2f} {'':10s} {chosen[1]:7.2f}")

    options = Options(depth=depth, **common)
    full, ideal, total, rows = losses(blocks, options)
    print()
    print(f"by Qm at depth {depth}")
    print(f"  {'qm':>3s} {'blocks':>6s} {'LLRs':>7s} {'cycles':>7s} {'LLRs/cycle':>10s}")
    for qm in sorted({block.qm for block in blocks}):
        records = [record for record in full.blocks if record["block"].qm == qm]
        llrs = sum(record["block"].e for record in records)
        cycles = sum(record["last"] - record["offered"] + 1 for record in records)
        print(f"  {qm:3d} {len(records):6d} {llrs:7d} {cycles:7d} {llrs / cycles:10.2f}")

    print()
    print(f"cycles at depth {depth}: {total} counted, {ideal} at one beat a cycle with one cycle for START")
    for name, lost in rows:
        print(f"  {name:28s} {lost:5d}  {100.0 * lost / total:5.1f} %")
    print(f"  words {full.words}, partial {full.partial_words}, flushes {full.flushes}, "
          f"conflict cycles {full.conflict_cycles}, split cycles {full.split_cycles}, queue stalls {full.queue_stalls}")

    if chosen[0] < SUSTAINED_FLOOR:
        failed.append(f"sustained {chosen[0]:.2f} below {SUSTAINED_FLOOR:.0f} at depth {depth}")
    if chosen[1] < PEAK_FLOOR:
        failed.append(f"peak {chosen[1]:.2f} below {PEAK_FLOOR:.0f} at depth {depth}")

    print()
    for message in failed:
        print(f"FAIL {message}")
    if failed:
        return 1
    print(f"PASS swizzle {args.swizzle}, revision {args.revision} (-128 reads {read_llr(LLR_MIN, args.revision)}, "
          f"ID 0x{id_value(args.revision):08X}), sustained {chosen[0]:.2f} and peak {chosen[1]:.2f} at depth {depth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
