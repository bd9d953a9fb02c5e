import argparse
import collections
import gzip
import hashlib
import pathlib
import re
import sys

REVISION_CELL = re.compile(r"^(.+\.g_revision\[\d+\]\.u_cell)\.tie_(high|low)$")
SIGNATURE_BITS = 512
TABLE_LEAVES = 16


def stop(message):
    sys.exit(f"eco_cones: {message}")


# liberty functions: inversion first, then XOR, then AND, then OR
class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text.strip()):
            self.tokens.append(name or constant or symbol)
        self.tokens = [token for token in self.tokens if token.strip()]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            stop(f"{where}: cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                stop(f"{self.where}: unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            stop(f"{self.where}: unexpected '{token}' in a function")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return values[body]
        if kind == "const":
            return mask if body else 0
        results = [self.evaluate(values, mask, child) for child in body]
        if kind == "not":
            return ~results[0] & mask
        result = results[0]
        for value in results[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result

    def verilog(self, names, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return names[body]
        if kind == "const":
            return f"1'b{body}"
        if kind == "not":
            return f"~{self.verilog(names, body[0])}"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.verilog(names, child) for child in body) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


# cells, pins, directions and functions of the kit's Liberty; timing tables are skipped
def read_liberty(path):
    cells = {}
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    header = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    pin = None
    for number, line in enumerate(lines, 1):
        opened = line.count("{")
        group = header.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            opened -= 1
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind == "pin" and cell is not None and len(stack) == 3:
                pin = {"name": name, "direction": None, "function": None, "clock": False}
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
        elif cell is not None:
            found = attribute.match(line)
            if found:
                key, value = found.group(1), found.group(2).strip()
                if pin is not None and len(stack) == 3:
                    if key in ("direction", "function"):
                        pin[key] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                elif stack and stack[-1] in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell.clocks |= set(re.findall(r"[A-Za-z_]\w*", value))
                elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.sequential = True
        stack.extend([""] * opened)
        for _ in range(line.count("}")):
            if not stack:
                stop(f"{path}:{number}: unbalanced braces")
            kind = stack.pop()
            if kind == "pin" and len(stack) == 2 and pin is not None:
                if pin["direction"] is None:
                    stop(f"{path}:{number}: pin {pin['name']} of {cell.name} has no direction")
                if pin["direction"] == "input":
                    cell.inputs.append(pin["name"])
                    if pin["clock"]:
                        cell.clocks.add(pin["name"])
                elif pin["direction"] == "output":
                    function = pin["function"]
                    cell.outputs[pin["name"]] = function and Function(function, f"{cell.name}/{pin['name']}")
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
    if stack:
        stop(f"{path}: ends inside a group")
    if not cells:
        stop(f"{path}: no cell")
    return cells


# structural verilog of one flat module: ports, wires, cell instances and plain assigns
class Netlist:
    TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                       r"(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([\[\]():;,.{}=#])", re.S)

    def __init__(self, path, top):
        self.path = path
        try:
            text = path.read_text()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.tokens = []
        position = 0
        while position < len(text):
            found = self.TOKEN.match(text, position)
            if found is None or found.end() == position:
                line = text.count("\n", 0, position) + 1
                stop(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
            position = found.end()
            escaped, name, constant, number, symbol = found.groups()
            if escaped:
                self.tokens.append(("name", escaped[1:]))
            elif name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("constant", constant))
            elif number:
                self.tokens.append(("number", int(number)))
            elif symbol:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.read_module(top)

    def error(self, message):
        stop(f"{self.path}: {message} (token {self.position} of {len(self.tokens)})")

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            self.error("ends early")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.error(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def read_module(self, top):
        modules = 0
        while self.position < len(self.tokens):
            self.take("name", "module")
            name = self.take("name")
            modules += 1
            if name != top:
                self.error(f"module {name} is not the top {top}: the netlist must be flat")
            self.take("symbol", "(")
            while self.peek()[1] != ")":
                self.take()
            self.take("symbol", ")")
            self.take("symbol", ";")
            while self.peek()[1] != "endmodule":
                self.read_statement()
            self.take("name", "endmodule")
        if modules != 1:
            stop(f"{self.path}: {modules} modules, expected the one module {top}")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("symbol", "[")
        high = self.take("number")
        self.take("symbol", ":")
        low = self.take("number")
        self.take("symbol", "]")
        return (high, low)

    def read_statement(self):
        keyword = self.take("name")
        if keyword in ("input", "output", "inout", "wire"):
            span = self.read_range()
            while True:
                name = self.take("name")
                self.ranges[name] = span
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.take("symbol") == ";":
                    break
        elif keyword == "assign":
            target = self.read_expression()
            self.take("symbol", "=")
            source = self.read_expression()
            self.take("symbol", ";")
            if len(target) != len(source):
                self.error("an assign of unequal widths")
            self.assigns.extend(zip(target, source))
        else:
            name = self.take("name")
            self.take("symbol", "(")
            pins = {}
            while self.peek()[1] != ")":
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                pins[pin] = self.read_expression() if self.peek()[1] != ")" else []
                self.take("symbol", ")")
                if self.peek()[1] == ",":
                    self.take()
            self.take("symbol", ")")
            self.take("symbol", ";")
            self.instances.append((name, keyword, pins))

    # a connection as a list of bits, most significant first
    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take("symbol") == "}":
                    return bits
        if kind == "constant":
            self.take()
            width, digits = re.match(r"(\d*)'[sS]?([bBhHdDoO].*)", value).groups()
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.error(f"constant {value} holds x or z")
            number = int(digits, base)
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = self.take("number")
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.take("number")
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            span = self.ranges[name]
            if span is None:
                bits.append(name)
            else:
                high, low = span
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return bits


# port directions and widths of black boxes, from the module headers of their own netlists
def read_boxes(paths):
    boxes = {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        found = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
        if found is None:
            stop(f"{path}: no module")
        ports = {}
        for direction, span, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                ports[name.strip()] = (direction, span)
        if not ports:
            stop(f"{path}: module {found.group(1)} declares no port")
        boxes[found.group(1)] = ports
    return boxes


# one netlist as a graph: the driver of every net bit, the roots and the leaves
class Design:
    def __init__(self, netlist, cells, boxes):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.roots = {}
        self.revision = {}
        self.gates = {}
        self.kinds = {}
        self.register_roots = set()
        self.registers = 0
        for bit in netlist.port_bits("input"):
            self.drive_leaf(bit, bit, "port")
        for bit in netlist.port_bits("output"):
            self.roots[f"port {bit}"] = bit
        for name, master, pins in netlist.instances:
            if master in cells:
                self.add_cell(name, cells[master], pins)
            elif master in boxes:
                self.add_box(name, master, boxes[master], pins)
            else:
                stop(f"{netlist.path}: {name} is of {master}, which is neither in the Liberty nor a black box given")
        for target, source in netlist.assigns:
            self.drive(target, ("wire", source))

    def drive_leaf(self, bit, leaf, kind):
        self.kinds[leaf] = kind
        self.drive(bit, ("leaf", leaf))

    def drive(self, bit, source):
        if bit.startswith("1'b"):
            stop(f"{self.netlist.path}: a constant is driven by {source}")
        if bit in self.driver:
            stop(f"{self.netlist.path}: net {bit} has two drivers, {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def add_cell(self, name, cell, pins):
        for pin in pins:
            if pin not in cell.inputs and pin not in cell.outputs:
                stop(f"{self.netlist.path}: {name} connects {pin}, which {cell.name} lacks")
        for pin, bits in pins.items():
            if len(bits) > 1:
                stop(f"{self.netlist.path}: {name}/{pin} takes {len(bits)} bits")
        revision = REVISION_CELL.match(name)
        if cell.sequential:
            self.registers += 1
            for pin in cell.outputs:
                if pins.get(pin):
                    self.drive_leaf(pins[pin][0], f"{name}/{pin}", "register")
            for pin in cell.inputs:
                if pin not in cell.clocks and pins.get(pin):
                    self.roots[f"{name}/{pin}"] = pins[pin][0]
                    self.register_roots.add(f"{name}/{pin}")
            return
        if revision:
            wrapper, side = revision.groups()
            output = next(iter(cell.outputs))
            net = pins.get(output, [None])[0]
            self.revision.setdefault(wrapper, {})[side] = net
            if net:
                self.drive_leaf(net, wrapper, "revision")
            return
        for pin, function in cell.outputs.items():
            if not pins.get(pin):
                continue
            if function is None:
                stop(f"{self.netlist.path}: output {pin} of {name} ({cell.name}) has no function")
            inputs = {input_pin: pins[input_pin][0] for input_pin in function.pins()
                      if pins.get(input_pin)}
            missing = function.pins() - set(inputs)
            if missing:
                stop(f"{self.netlist.path}: {name} leaves {', '.join(sorted(missing))} open")
            self.gates[pins[pin][0]] = (name, cell, pin, inputs)
            self.drive(pins[pin][0], ("gate", pins[pin][0]))

    def add_box(self, name, master, ports, pins):
        for port, bits in pins.items():
            if port not in ports:
                stop(f"{self.netlist.path}: {name} connects {port}, which {master} lacks")
            direction, span = ports[port]
            if span:
                high, low = map(int, span[1:-1].split(":"))
                step = -1 if high >= low else 1
                names = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            else:
                names = [port]
            if len(names) != len(bits):
                stop(f"{self.netlist.path}: {name}/{port} takes {len(bits)} bits, {master} has {len(names)}")
            for pin, bit in zip(names, bits):
                if direction == "output":
                    if not bit.startswith("1'b"):
                        self.drive_leaf(bit, f"{name}/{pin}", "box")
                elif direction == "input":
                    self.roots[f"{name}/{pin}"] = bit
                else:
                    stop(f"{self.netlist.path}: {name}/{port} is an inout")

    # nets that a gate, a register, a box, a port or an assign reads
    def readers(self):
        count = collections.Counter()
        for _, _, _, inputs in self.gates.values():
            count.update(inputs.values())
        count.update(self.roots.values())
        count.update(source for _, source in self.netlist.assigns)
        return count

    # the tie cell of a revision bit whose output is read
    def revision_driver(self, wrapper, readers):
        sides = self.revision.get(wrapper, {})
        live = [side for side, net in sides.items() if net and readers[net]]
        if len(live) != 1:
            stop(f"{self.netlist.path}: {wrapper} is driven by {len(live)} of its tie cells, not one")
        return live[0]

    # the leaves behind a net, or None once there are more than a limit
    def leaves(self, bit, limit=None):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                stop(f"{self.netlist.path}: net {net} has no driver")
            if source[0] == "leaf":
                found.add(source[1])
                if limit is not None and len(found) > limit:
                    return None
            elif source[0] == "wire":
                stack.append(source[1])
            else:
                stack.extend(self.gates[net][3].values())
        return found

    # the value of a net over vectors given for its leaves, with a cache that the caller keeps
    def evaluate(self, bit, leaf_values, mask, cache):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in cache:
                stack.pop()
                continue
            if net.startswith("1'b"):
                cache[net] = mask if net == "1'b1" else 0
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                stop(f"{self.netlist.path}: net {net} has no driver")
            if source[0] == "leaf":
                cache[net] = leaf_values(source[1])
                stack.pop()
            elif source[0] == "wire":
                if source[1] in cache:
                    cache[net] = cache[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
            else:
                name, cell, pin, inputs = self.gates[net]
                waiting = [input_net for input_net in inputs.values() if input_net not in cache]
                if waiting:
                    if len(stack) > 4 * len(self.driver) + 16:
                        stop(f"{self.netlist.path}: a combinational loop through {name}")
                    stack.extend(waiting)
                    continue
                values = {input_pin: cache[input_net] for input_pin, input_net in inputs.items()}
                cache[net] = cell.outputs[pin].evaluate(values, mask)
                stack.pop()
        return cache[bit]


def random_vector(leaf):
    return int.from_bytes(hashlib.shake_256(leaf.encode()).digest(SIGNATURE_BITS // 8), "little")


# truth-table columns for up to TABLE_LEAVES inputs: column i is 1 in the rows whose bit i is 1
def table_columns():
    rows = 1 << TABLE_LEAVES
    columns = []
    for index in range(TABLE_LEAVES):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        width = 2 << index
        column = block
        while width < rows:
            column |= column << width
            width *= 2
        columns.append(column)
    return columns


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# the cone gates of the changed roots in the new netlist, as one module of cells and one of assigns
def write_patch(design, changed, out, module):
    gates = {}
    inputs = {}
    stack = [design.roots[root] for root in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        source = design.driver[net]
        if source[0] == "leaf":
            inputs[net] = source[1]
        elif source[0] == "wire":
            stack.append(source[1])
        else:
            gates[net] = design.gates[net]
            stack.extend(gates[net][3].values())

    names = {}
    # the outputs whose cone holds each leaf
    reaches = collections.defaultdict(list)
    for index, root in enumerate(changed):
        stack = [design.roots[root]]
        seen_here = set()
        while stack:
            net = stack.pop()
            if net in seen_here or net.startswith("1'b"):
                continue
            seen_here.add(net)
            source = design.driver[net]
            if source[0] == "leaf":
                reaches[net].append(f"out{index}")
            elif source[0] == "wire":
                stack.append(source[1])
            else:
                stack.extend(design.gates[net][3].values())

    ports = []
    for index, (net, leaf) in enumerate(sorted(inputs.items(), key=lambda item: natural(item[1]))):
        names[net] = f"in{index}"
        kind = design.kinds[leaf]
        pin = ""
        if kind in ("register", "box"):
            leaf, pin = leaf.rsplit("/", 1)
        ports.append((f"in{index}", "input", kind, leaf, pin, ",".join(reaches[net])))
    outputs = []
    for index, root in enumerate(changed):
        register, pin = root.rsplit("/", 1)
        ports.append((f"out{index}", "output", "register", register, pin, f"out{index}"))
        outputs.append((f"out{index}", design.roots[root]))
    for index, net in enumerate(sorted(gates)):
        names[net] = f"n{index}"

    def name_of(net):
        if net.startswith("1'b"):
            return net
        while design.driver[net][0] == "wire" and net not in names:
            net = design.driver[net][1]
        return names[net]

    port_list = [port[0] for port in ports]
    lines = [", ".join(port_list[start:start + 16]) for start in range(0, len(port_list), 16)]
    header = f"module {module} (\n    " + ",\n    ".join(lines) + ");\n"
    declarations = "".join(f"  {direction} {name};\n" for name, direction, *_ in ports)
    wires = "".join(f"  wire {names[net]};\n" for net in sorted(gates, key=lambda net: names[net]))
    tails = "".join(f"  assign {port} = {name_of(net)};\n" for port, net in outputs)

    cells_text = []
    logic_text = []
    for net in sorted(gates, key=lambda net: names[net]):
        name, cell, pin, pins = gates[net]
        connections = [f".{input_pin}({name_of(input_net)})" for input_pin, input_net in sorted(pins.items())]
        connections.append(f".{pin}({names[net]})")
        cells_text.append(f"  {cell.name} {identifier(name)} ({', '.join(connections)});\n")
        expression = cell.outputs[pin].verilog({input_pin: name_of(input_net) for input_pin, input_net in pins.items()})
        logic_text.append(f"  assign {names[net]} = {expression};\n")

    (out / "patch.v").write_text(header + declarations + wires + "".join(cells_text) + tails + "endmodule\n")
    (out / "patch_logic.v").write_text(header + declarations + wires + "".join(logic_text) + tails + "endmodule\n")
    with open(out / "patch_ports.tsv", "w") as handle:
        handle.write("port\tdirection\tkind\tname\tpin\treaches\n")
        for port in ports:
            handle.write("\t".join(port) + "\n")
    return gates, ports


# roots whose function differs: signatures over random vectors, then a full table where a cone has
# few leaves. A side may see each leaf through a sense of its own (1 as it is, -1 inverted)
def compare(before, after, roots, senses=None):
    senses = senses or {}
    mask = (1 << SIGNATURE_BITS) - 1
    vectors = {}

    def vector(leaf):
        if leaf not in vectors:
            vectors[leaf] = random_vector(leaf)
        return vectors[leaf]

    def sensed(values, width):
        return lambda leaf: values(leaf) if senses.get(leaf, 1) > 0 else ~values(leaf) & width

    cache_before = {}
    cache_after = {}
    columns = table_columns()
    changed = []
    by_table = 0
    by_signature = 0
    for root in roots:
        net_before = before.roots[root]
        net_after = after.roots[root]
        signature_before = before.evaluate(net_before, vector, mask, cache_before)
        signature_after = after.evaluate(net_after, sensed(vector, mask), mask, cache_after)
        if signature_before != signature_after:
            changed.append((root, "random vectors"))
            continue
        leaves_before = before.leaves(net_before, TABLE_LEAVES)
        leaves_after = after.leaves(net_after, TABLE_LEAVES)
        union = None
        if leaves_before is not None and leaves_after is not None:
            union = sorted(leaves_before | leaves_after)
            if len(union) > TABLE_LEAVES:
                union = None
        if union is None:
            by_signature += 1
            continue
        rows = (1 << (1 << len(union))) - 1
        index = {leaf: position for position, leaf in enumerate(union)}

        def column(leaf):
            return columns[index[leaf]] & rows

        table_before = before.evaluate(net_before, column, rows, {})
        table_after = after.evaluate(net_after, sensed(column, rows), rows, {})
        if table_before != table_after:
            changed.append((root, "truth table"))
        else:
            by_table += 1
    return changed, by_table, by_signature


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--box", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    boxes = read_boxes(arguments.box)
    before = Design(Netlist(arguments.before, arguments.top), cells, boxes)
    after = Design(Netlist(arguments.after, arguments.top), cells, boxes)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # the same roots on both sides: a change of metal alone keeps every register and pin
    missing = sorted(set(before.roots) ^ set(after.roots))
    if missing:
        stop(f"{len(missing)} register inputs or outputs are in one netlist only: {', '.join(missing[:8])}")

    changed, by_table, by_signature = compare(before, after, sorted(before.roots, key=natural))

    outside = [root for root, _ in changed if root not in after.register_roots]
    if outside:
        stop(f"the change reaches pins that are no register input: {', '.join(outside[:8])}")

    # revision bits: the tie cell whose output is read drives the bit
    if set(before.revision) != set(after.revision):
        stop("the two netlists hold different revision cells")
    readers_before = before.readers()
    readers_after = after.readers()
    revision_rows = []
    for wrapper in sorted(before.revision, key=natural):
        revision_rows.append((wrapper, before.revision_driver(wrapper, readers_before),
                              after.revision_driver(wrapper, readers_after)))

    changed_roots = [root for root, _ in changed]
    gates, ports = write_patch(after, changed_roots, arguments.out, f"{arguments.top}_patch")

    with open(arguments.out / "revision.tsv", "w") as handle:
        handle.write("cell\tbefore\tafter\n")
        for row in revision_rows:
            handle.write("\t".join(row) + "\n")
    with open(arguments.out / "changed.tsv", "w") as handle:
        handle.write("register\tpin\tfound_by\n")
        for root, method in changed:
            register, pin = root.rsplit("/", 1)
            handle.write(f"{register}\t{pin}\t{method}\n")

    masters = collections.Counter(cell.name for _, cell, _, _ in gates.values())
    report = [
        f"before {arguments.before}: {len(before.gates):,} gates, {before.registers:,} registers",
        f"after  {arguments.after}: {len(after.gates):,} gates, {after.registers:,} registers",
        f"inputs of registers and pins compared: {len(before.roots):,}, {by_table:,} equal by truth table "
        f"(at most {TABLE_LEAVES} leaves), {by_signature:,} by {SIGNATURE_BITS} random vectors",
        f"changed register inputs: {len(changed)}",
    ]
    report += [f"  {root}  ({method})" for root, method in changed]
    moved = [row for row in revision_rows if row[1] != row[2]]
    report.append(f"revision bits: {len(revision_rows)}, of which {len(moved)} change their driver")
    report += [f"  {wrapper}: tie_{old} to tie_{new}" for wrapper, old, new in moved]
    inputs = sum(1 for port in ports if port[1] == "input")
    report.append(f"patch: {len(changed)} outputs, {inputs} inputs, {len(gates)} gates of the new netlist")
    report += [f"  {master} {count}" for master, count in sorted(masters.items())]
    (arguments.out / "cones.rpt").write_text("\n".join(report) + "\n")
    shown = report[:4] + report[4:4 + min(len(changed), 4)]
    if len(changed) > 4:
        shown.append(f"  ... {len(changed) - 4} more in {arguments.out / 'cones.rpt'}")
    print("\n".join(shown + report[4 + len(changed):]))


if __name__ == "__main__":
    main()
