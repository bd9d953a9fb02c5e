#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STORED_SAME = "0"
STORED_COMPLEMENT = "6"
LOGIC_TURN_COST = 0.25
DATA_INVERTER_COST = 0.5
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


def is_kit_cell(master):
    return "_ASAP7_" in master


def is_flop(master):
    return is_kit_cell(master) and re.match(r"(DFF|SDF)", master) is not None


def is_inverter(master):
    return is_kit_cell(master) and re.match(r"(INV|CKINV)", master) is not None


def is_buffer(master):
    return is_kit_cell(master) and re.match(r"(BUF|CKBUF|HB)", master) is not None


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


class Netlist:
    def __init__(self, path, top):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        head = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
        if not head:
            raise InputError(f"{path}: no module {top}")
        end = text.find("endmodule", head.end())
        if end < 0:
            raise InputError(f"{path}: module {top} has no end")
        body = text[text.index(";", head.end()) + 1:end]
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        for statement in body.split(";"):
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
                self.instance(tokens)
            else:
                raise InputError(f"{path}: cannot read '{' '.join(tokens)[:80]}'")
        if not self.cells:
            raise InputError(f"{path}: module {top} has no cells")

        # one driver a net: an input port, a kit cell's output, or else the pin of a macro or box
        self.drivers = {name: ("port", None) for name in self.inputs}
        for name in sorted(self.cells):
            master, pins = self.cells[name]
            for pin, nets in pins.items():
                if is_kit_cell(master) and pin in OUTPUT_PINS:
                    for net in nets:
                        if net in self.drivers:
                            raise InputError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin)
        self.loads = collections.defaultdict(list)
        for name in sorted(self.cells):
            master, pins = self.cells[name]
            for pin, nets in pins.items():
                if is_kit_cell(master) and pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if not is_kit_cell(master) and net not in self.drivers:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def declare(self, tokens):
        rest = tokens[1:]
        bits = None
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                raise InputError(f"{self.path}: cannot read the range of '{' '.join(tokens)[:80]}'")
            high, low = int(rest[1]), int(rest[3])
            bits = range(min(high, low), max(high, low) + 1)
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            if tokens[0] == "input":
                self.inputs.update(names)
            elif tokens[0] == "output":
                self.outputs.update(names)

    def connection(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
            elif "'" in token:
                index += 1
            elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                nets.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                raise InputError(f"{self.path}: cannot read the part-select of {token}")
            else:
                nets.append(token)
                index += 1
        return nets

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                raise InputError(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[index + 1]
            depth, start = 1, index + 3
            index = start
            while depth:
                if index >= len(tokens):
                    raise InputError(f"{self.path}: pin {pin} of {name} has no end")
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
            pins[pin] = self.connection(tokens[start:index - 1])
        self.cells[name] = (master, pins)

    def flops(self):
        return sorted(name for name, (master, _) in self.cells.items() if is_flop(master))

    def output_net(self, name):
        master, pins = self.cells[name]
        nets = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        if len(nets) != 1:
            raise InputError(f"{self.path}: {name} ({master}) has {len(nets)} outputs")
        return nets[0]

    def input_net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        if len(nets) != 1:
            raise InputError(f"{self.path}: pin {pin} of {name} is not connected to one net")
        return nets[0]

    def readers(self, net, parity=0, seen=None):
        # every load behind buffers and inverters, and the number of inversions on the way
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", net, parity)] if net in self.outputs else []
        for name, pin in self.loads.get(net, []):
            master = self.cells[name][0]
            if is_inverter(master):
                found += self.readers(self.output_net(name), parity ^ 1, seen)
            elif is_buffer(master):
                found += self.readers(self.output_net(name), parity, seen)
            elif is_flop(master) and pin == "D":
                found.append(("flop", name, parity))
            elif is_kit_cell(master):
                found.append(("logic", name, parity))
            else:
                found.append(("box", f"{name}/{pin}", parity))
        return found

    def source(self, net):
        # the driver of a net behind buffers and inverters, and the number of inversions on the way
        parity = 0
        for _ in range(len(self.cells) + 1):
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return ("none", parity)
            if name == "port":
                return ("port", parity)
            master = self.cells[name][0]
            if is_inverter(master):
                parity ^= 1
            elif not is_buffer(master):
                return ("flop" if is_flop(master) else "logic" if is_kit_cell(master) else "box", parity)
            net = self.input_net(name, "A")
        raise InputError(f"{self.path}: a loop of buffers and inverters at {net}")

    def flop_inverters(self):
        flops = set(self.flops())
        count = 0
        for name, (master, pins) in self.cells.items():
            if is_inverter(master) and self.drivers.get(self.input_net(name, "A"), ("",))[0] in flops:
                count += 1
        return len(flops), count


def read_choices(path, top):
    lines, stored = [], {}
    for number, line in enumerate(read_text(path).splitlines(keepends=True), 1):
        fields = line.split()
        if fields and fields[0] == "register":
            if len(fields) != 4 or fields[1] not in (STORED_SAME, STORED_COMPLEMENT) or fields[2] != top:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[3] in stored:
                raise InputError(f"{path}:{number}: register {fields[3]} twice")
            stored[fields[3]] = fields[1]
        lines.append(line)
    if not stored:
        raise InputError(f"{path}: no register line")
    return lines, stored


class Polarities:
    # a turn of a register is worth the inverters that it takes off its own output and off those of
    # the registers that load it; logic that reads the output directly today costs little when turned
    def __init__(self, netlist, registers):
        self.registers = registers
        self.readers = {}
        self.drivers = collections.defaultdict(set)
        self.data_parity = {}
        for flop in registers:
            self.readers[flop] = netlist.readers(netlist.output_net(flop))
            for kind, target, _ in self.readers[flop]:
                if kind == "flop" and target != flop:
                    self.drivers[target].add(flop)
            kind, parity = netlist.source(netlist.input_net(flop, "D"))
            if kind in ("port", "box"):
                self.data_parity[flop] = parity

    def output_cost(self, flop, turns):
        cost = 0.0
        for kind, target, parity in self.readers[flop]:
            if not parity ^ turns[flop] ^ (turns.get(target, 0) if kind == "flop" else 0):
                continue
            if kind != "logic" or parity:
                return 1.0
            cost = LOGIC_TURN_COST
        return cost

    def cost(self, flop, turns):
        cost = self.output_cost(flop, turns)
        if flop in self.data_parity:
            cost += DATA_INVERTER_COST * (self.data_parity[flop] ^ turns[flop])
        return cost + sum(self.output_cost(driver, turns) for driver in self.drivers.get(flop, ()))

    def total(self, turns):
        return sum(self.output_cost(flop, turns) for flop in self.registers)

    def solve(self):
        # registers joined by plain wires first, so that a chain alternates, then each such group turned
        # as a whole towards its other readers, then single registers wherever that still gains
        parent = {flop: flop for flop in self.registers}
        offset = dict.fromkeys(self.registers, 0)

        def find(flop):
            path = []
            while parent[flop] != flop:
                path.append(flop)
                flop = parent[flop]
            for node in reversed(path):
                if parent[node] != flop:
                    offset[node] ^= offset[parent[node]]
                    parent[node] = flop
            return flop

        for flop in self.registers:
            for kind, target, parity in self.readers[flop]:
                if kind == "flop" and target in parent:
                    first, second = find(flop), find(target)
                    if first != second:
                        parent[first] = second
                        offset[first] = parity ^ offset[flop] ^ offset[target]
        groups = collections.defaultdict(list)
        for flop in self.registers:
            groups[find(flop)].append(flop)
        turns = {}
        for root in sorted(groups):
            votes = [0.0, 0.0]
            for flop in groups[root]:
                for choice in (0, 1):
                    turn = choice ^ offset[flop]
                    for kind, _, parity in self.readers[flop]:
                        if kind != "flop" and parity != turn:
                            votes[choice] += LOGIC_TURN_COST if kind == "logic" and not parity else 1.0
                    if self.data_parity.get(flop, turn) != turn:
                        votes[choice] += DATA_INVERTER_COST
            choice = 1 if votes[1] < votes[0] else 0
            for flop in groups[root]:
                turns[flop] = choice ^ offset[flop]
        for _ in range(20):
            changed = False
            for flop in self.registers:
                before = self.cost(flop, turns)
                turns[flop] ^= 1
                if self.cost(flop, turns) < before - 1e-9:
                    changed = True
                else:
                    turns[flop] ^= 1
            if not changed:
                break
        return turns


def choose(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    lines, stored = read_choices(arguments.choices, arguments.top)
    by_register = {register_name(flop): flop for flop in netlist.flops()}
    registers = [by_register[name] for name in sorted(stored) if name in by_register]
    if not registers:
        raise InputError(f"{arguments.choices}: no register of {arguments.netlist}")
    unlisted = sorted(set(by_register) - set(stored))
    problem = Polarities(netlist, registers)
    turns = problem.solve()
    with open(arguments.out, "w") as handle:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "register" and turns.get(by_register.get(fields[3])):
                polarity = STORED_COMPLEMENT if fields[1] == STORED_SAME else STORED_SAME
                line = f"register {polarity} {fields[2]} {fields[3]}\n"
            handle.write(line)
    flops, inverters = netlist.flop_inverters()
    print(f"{arguments.top}: first pass {flops} flops, {inverters} inverters on their outputs "
          f"({inverters / flops:.3f} a flop); {sum(turns.values())} of {len(registers)} registers turned, "
          f"for an estimated {problem.total(turns):.0f}; {len(unlisted)} flops have no register line")


def same(arguments):
    # the registers of a choices file all asked to store the RTL's value, for the build that the
    # equivalence check proves against the RTL before it proves the chosen netlist against that build
    lines, stored = read_choices(arguments.choices, arguments.top)
    with open(arguments.out, "w") as handle:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "register":
                line = f"register {STORED_SAME} {fields[2]} {fields[3]}\n"
            handle.write(line)
    print(f"{arguments.top}: {sum(polarity != STORED_SAME for polarity in stored.values())} of {len(stored)} "
          f"registers asked back to the RTL's value")


def count(arguments):
    for path in arguments.netlists:
        flops, inverters = Netlist(path, arguments.top).flop_inverters()
        if not flops:
            raise InputError(f"{path}: no flip-flop")
        print(f"{arguments.top} flops {flops} flop_inverters {inverters} per_flop {inverters / flops:.3f}")


def read_record(path):
    # the register record of a build: RTL name, fate, instance, pin, polarity, detail
    records = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "source":
            continue
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        if fields[0] in records:
            raise InputError(f"{path}:{number}: register {fields[0]} twice")
        records[fields[0]] = fields[1:]
    if not records:
        raise InputError(f"{path}: no register line")
    return records


def stores_complement(path, name, fate, pin, polarity):
    if fate == "removed":
        return False
    if fate not in ("kept", "merged", "copied"):
        raise InputError(f"{path}: register {name} is {fate}, which a register list cannot follow")
    if pin not in ("Q", "QN") or polarity not in ("same", "inverted"):
        raise InputError(f"{path}: register {name} has pin '{pin}' and polarity '{polarity}'")
    return (pin == "QN") == (polarity == "same")


def pattern_matches(pattern, names):
    expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    return {name for name in names if expression.match(name)}


def register_patterns(turned, names):
    # a register whose every bit is turned goes by name[*], and one whose every copy in the generate
    # loops is turned too by g_x[*].name[*]; a pattern stands only where it matches turned bits alone
    cache = {}

    def clean(pattern):
        if pattern not in cache:
            found = pattern_matches(pattern, names)
            cache[pattern] = found if found <= turned else None
        return cache[pattern]

    chosen = set()
    for name in turned:
        candidates = [re.sub(r"\[\d+\]", "[*]", name), re.sub(r"\[\d+\]$", "[*]", name), name]
        chosen.add(next(pattern for pattern in candidates if pattern == name or clean(pattern)))
    covered = set()
    for pattern in chosen:
        covered |= pattern_matches(pattern, names)
    if covered != turned:
        raise InputError(f"the patterns cover {len(covered)} registers, not the {len(turned)} turned ones")
    return sorted(chosen, key=lambda pattern: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", pattern)])


def retimed(arguments):
    # the registers that the build stores as their complement, which the sign-off RTL check cannot pair
    # with the RTL's, as one [[retimed]] table for the level's configuration
    folder = arguments.synth.rstrip("/")
    asked_path = arguments.asked or f"{folder}/polarity.txt"
    _, asked = read_choices(asked_path, arguments.top)
    records = read_record(f"{folder}/registers.tsv")
    missing = sorted(set(asked) - set(records))
    if missing:
        raise InputError(f"{folder}/registers.tsv: no record of {len(missing)} registers of {asked_path}, "
                         f"such as {missing[0]}")
    turned = set()
    for name, (fate, _, pin, polarity, detail) in records.items():
        if not stores_complement(f"{folder}/registers.tsv", name, fate, pin, polarity):
            continue
        chooser = detail if fate == "merged" else name
        if asked.get(chooser) != STORED_COMPLEMENT:
            raise InputError(f"{folder}: {name} stores its complement, which {asked_path} does not ask of {chooser}")
        turned.add(name)
    if not turned:
        raise InputError(f"{folder}: no register stores its complement")
    patterns = register_patterns(turned, set(records))
    refused = sum(polarity == STORED_COMPLEMENT for polarity in asked.values()) - len(
        [name for name in turned if records[name][0] != "merged"])
    revision = arguments.revision
    with open(arguments.out, "w") as handle:
        given = f" --asked {arguments.asked}" if arguments.asked else ""
        handle.write(f"# generated by make retimed REVISION={revision} (tools/polarity.py retimed --top {arguments.top} "
                     f"--synth {folder}{given}); do not edit\n")
        handle.write("[[retimed]]\nregisters = [\n")
        for pattern in patterns:
            handle.write(f'  "{pattern}",\n')
        handle.write("]\n")
        handle.write(f'reason = "{revision} synthesis stores the complement of these {len(turned)} of '
                     f'{len(asked)} registers, as tools/polarity.py chose them; the equivalence checker proves the '
                     f'synthesized netlist equal to the RTL in two steps, through a build with every register at the '
                     f'RTL\'s value"\n')
    print(f"{arguments.top}: {len(turned)} of {len(asked)} registers store their complement, in {len(patterns)} "
          f"names; {refused} more were asked to and store the RTL's value")


def main():
    parser = argparse.ArgumentParser(description="polarity of each register for a second synthesis pass")
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("choose", help="turn registers so that fewer flip-flops drive an inverter")
    chooser.add_argument("--top", required=True)
    chooser.add_argument("--netlist", required=True, help="netlist of the first pass")
    chooser.add_argument("--choices", required=True, help="choices file of the first pass")
    chooser.add_argument("--out", required=True, help="choices file for the second pass")
    chooser.set_defaults(run=choose)
    plain = commands.add_parser("same", help="ask every register of a choices file to store the RTL's value")
    plain.add_argument("--top", required=True)
    plain.add_argument("--choices", required=True)
    plain.add_argument("--out", required=True)
    plain.set_defaults(run=same)
    counter = commands.add_parser("count", help="flip-flops and the inverters on their outputs")
    counter.add_argument("--top", required=True)
    counter.add_argument("netlists", nargs="+")
    counter.set_defaults(run=count)
    lister = commands.add_parser("retimed", help="the registers that store their complement, for sign-off")
    lister.add_argument("--top", required=True)
    lister.add_argument("--revision", required=True)
    lister.add_argument("--synth", required=True, help="the level's synthesis folder")
    lister.add_argument("--asked", help="the choices that the synthesis followed, its polarity.txt unless given")
    lister.add_argument("--out", required=True, help="TOML file with one [[retimed]] table")
    lister.set_defaults(run=retimed)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except InputError as error:
        sys.exit(f"polarity.py: {error}")


if __name__ == "__main__":
    main()
