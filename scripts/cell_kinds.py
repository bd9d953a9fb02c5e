import collections
import re
import sys

LEVELS = ("rmi_slice", "rmi_frontend", "rmi_top")
PARTITIONS = ("rmi_slice", "rmi_frontend")
COPIES = {"rmi_slice": 4, "rmi_frontend": 1, "rmi_top": 1}
SRAM = "rmi_sram_1r1w_128x64"

CLASSES = (
    ("logic", "Logic", "logic cells"),
    ("flop", "Flip-flops", "flip-flops"),
    ("gate", "Clock gates", "clock gates"),
    ("flop_inverter", "Inverters on flip-flop outputs", "inverters on flip-flop outputs"),
    ("port", "Port buffers", "port buffers"),
    ("hold", "Hold buffers", "hold buffers"),
    ("clock", "Clock tree", "clock-tree buffers"),
    ("repair", "Design-rule and timing repair buffers", "repair buffers"),
    ("spare", "Spare cells", "spare cells"),
)
BLOCKS = (
    ("memory", "Memories"),
    ("partition", "Partitions"),
    ("tap", "Tap cells"),
    ("fill", "Filler and decap cells"),
)

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")

# names of the cells that the layout flow inserts
SPARE = re.compile(r"^spare_")
HOLD = re.compile(r"^hold\d+$")
# the port buffers, and at the C0 top those of the scan outputs behind their test-mode gates
PORT = re.compile(r"^((input|output)\d+|scan_out_buffer_\d+)$")
CLOCK = re.compile(r"^(clkbuf_\w+|clock_\w+|memory_clock_\d+_buffer|\w+_clock_buffer)$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire)\d+$")
INSERTED = re.compile(r"^[a-z_]+\d+$")

# the setup repair's remapped gates replace synthesized logic and are counted with it
REMAP = re.compile(r"^remap\d+$")



def fail(message):
    sys.exit(f"cell classes: {message}")


def read_outlines(path):
    if not path.is_file():
        fail(f"missing LEF {path}")
    return {name: (float(width), float(height)) for name, width, height in
            re.findall(r"^MACRO (\S+)\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(), re.M | re.S)}


def read_sizes(path):
    return {name: width * height for name, (width, height) in read_outlines(path).items()}




# every statement of the module is a declaration, an assignment or an instance
def read_netlist(path, level):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    body = re.search(r"^module\s+" + level + r"\b.*?;(.*)^endmodule\b", text, re.M | re.S)
    if body is None:
        fail(f"no module {level} in {path}")
    instances = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            fail(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        pins = {pin: "".join(net.split()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
        instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    return instances


# spare cells go by name ahead of any master, since a spare flip-flop or gate is no part of the
# design's function until a metal change takes it up
def classify(master, name, flop_outputs, pins):
    if SPARE.match(name):
        return "spare"
    if master == SRAM:
        return "memory"
    if master in PARTITIONS:
        return "partition"
    if TAP.match(master):
        return "tap"
    if FILL.match(master):
        return "fill"
    if FLOP.match(master):
        return "flop"
    if CLOCK_GATE.match(master):
        return "gate"
    for kind, pattern in (("hold", HOLD), ("port", PORT), ("clock", CLOCK), ("repair", REPAIR)):
        if pattern.match(name) or (kind == "hold" and master.startswith("HB")):
            if not REPEATER.match(master):
                fail(f"{name} is named as a {kind} cell but is a {master}")
            return kind
    if REMAP.match(name):
        return "logic"
    if REPEATER.match(master) and INSERTED.match(name):
        fail(f"{name} ({master}) was inserted under a name of no known class")
    if INVERTER.match(master) and pins.get("A") in flop_outputs:
        return "flop_inverter"
    return "logic"


def count(path, level, sizes):
    instances = read_netlist(path, level)
    flop_outputs = {pins["QN"] for master, _, pins in instances if FLOP.match(master) and "QN" in pins}
    cells = collections.Counter()
    area = collections.Counter()
    for master, name, pins in instances:
        if master not in sizes:
            fail(f"{path}: {name} is of unknown master {master}")
        kind = classify(master, name, flop_outputs, pins)
        cells[kind] += 1
        area[kind] += sizes[master]
    return cells, area, len(instances)


# taps and fill from the DEF where the netlist leaves them out
def physical_from_def(path, sizes):
    if not path.is_file():
        fail(f"no tap or filler cell in the netlist and no {path}")
    cells = collections.Counter()
    area = collections.Counter()
    inside = False
    with path.open() as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                component = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                master = component.group(1) if component else ""
                if TAP.match(master) or FILL.match(master):
                    if master not in sizes:
                        fail(f"{path}: unknown master {master}")
                    kind = "tap" if TAP.match(master) else "fill"
                    cells[kind] += 1
                    area[kind] += sizes[master]
    return cells, area


def def_components(path):
    if not path.is_file():
        return None
    with path.open() as layout:
        for line in layout:
            found = re.match(r"COMPONENTS (\d+) ;", line)
            if found:
                return int(found.group(1))
    return None


def number(value):
    return f"{value:,}"


def standard(cells):
    return sum(cells[kind] for kind, _, _ in CLASSES)



# cell areas of the kit's LVT and SLVT views and the memory
def kit_sizes(platform, root):
    sizes = {}
    for threshold in ("L", "SL"):
        sizes.update(read_sizes(platform / f"lef/asap7sc7p5t_28_{threshold}_1x_220121a.lef"))
    sizes.update(read_sizes(root / f"macros/{SRAM}/{SRAM}.lef"))
    return sizes
