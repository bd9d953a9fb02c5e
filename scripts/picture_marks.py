import argparse
import collections
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_")
SPARE_TIE = re.compile(r"^spare_\d+_(low|high)$")
CLUSTER = re.compile(r"^spare_(\d+)_")
REVISION = re.compile(r"^u_apb_regs\.g_revision\\?\[(\d+)\\?\]\.u_cell\.tie_(high|low)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
REVISION_BITS = 8


def stop(message):
    sys.exit(f"picture_marks: {message}")


# components and net pins of a DEF, with the routing skipped
class Layout:
    def __init__(self, path):
        if not path.is_file():
            stop(f"missing layout {path}")
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        sections = set()
        with path.open() as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    sections.add(words[0])
                    self.read_section(words[0], int(words[1]), lines)
        for name in ("COMPONENTS", "NETS"):
            if name not in sections:
                stop(f"{path}: no {name} section")
        if self.units is None:
            stop(f"{path}: no UNITS line")

    def read_section(self, name, count, lines):
        found = 0
        statement = []
        for line in lines:
            words = line.split()
            if words[:2] == ["END", name]:
                break
            if statement or words[:1] == ["-"]:
                statement.extend(words)
            elif words:
                stop(f"{self.path}: cannot read '{line.strip()[:80]}' in {name}")
            # a net's routing can run for many lines; only the part before its first '+' is kept
            if name == "NETS" and "+" in statement and statement[-1] != ";":
                statement = statement[:statement.index("+")] + ["+"]
            if statement and statement[-1] == ";":
                self.read_statement(name, statement)
                statement = []
                found += 1
        else:
            stop(f"{self.path}: {name} has no END")
        if statement:
            stop(f"{self.path}: {name} ends inside '{' '.join(statement)[:80]}'")
        if found != count:
            stop(f"{self.path}: {name} announces {count} entries and holds {found}")

    def read_statement(self, name, words):
        if len(words) < 3:
            stop(f"{self.path}: cannot read '{' '.join(words)[:80]}' in {name}")
        if name == "COMPONENTS":
            text = " ".join(words)
            place = PLACEMENT.search(text)
            if place is None and "UNPLACED" not in words:
                stop(f"{self.path}: cannot read the place of '{text[:80]}'")
            self.components[words[1]] = (words[2], place and (int(place.group(1)), int(place.group(2)), place.group(3)))
            return
        end = words.index("+") if "+" in words else len(words) - 1
        pins = words[2:end]
        if len(pins) % 4 != 0 or any(pins[index] != "(" or pins[index + 3] != ")" for index in range(0, len(pins), 4)):
            stop(f"{self.path}: cannot read the connections of net {words[1]}")
        self.nets[words[1]] = frozenset((pins[index + 1], pins[index + 2]) for index in range(0, len(pins), 4))

    def microns(self, value):
        return f"{value / self.units:.3f}"

    def pins_of(self, names):
        pins = collections.defaultdict(dict)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst in names:
                    pins[inst][pin] = net
        return pins


def write_marks(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as output:
        output.write("mark\tkind\tname\tmaster\tblock\tx_um\ty_um\tring\n")
        for row in rows:
            output.write("\t".join(str(field) for field in row) + "\n")


def spares(arguments):
    top = Layout(arguments.layout)
    rows = []
    for name, (master, place) in sorted(top.components.items()):
        if SPARE.match(name):
            rows.append(("spare", "inst", name, master, "-", "-", "-", "-"))
    top_spares = len(rows)
    if top_spares == 0:
        stop(f"{arguments.layout}: no spare cell")

    # the revision pairs in one ring with a label beside it, since a pair is a few pixels wide
    revision = collections.defaultdict(set)
    corners = []
    for name, (master, place) in top.components.items():
        found = REVISION.match(name)
        if found:
            if place is None:
                stop(f"{name} is not placed")
            revision[int(found.group(1))].add(found.group(2))
            corners.append(place[:2])
            rows.append(("revision", "inst", name, master, "-", "-", "-", "revision"))
    pairs = [bit for bit in range(REVISION_BITS) if revision[bit] == {"high", "low"}]
    if len(pairs) != REVISION_BITS or len(revision) != REVISION_BITS:
        stop(f"{arguments.layout}: {len(pairs)} whole revision pairs of {REVISION_BITS} (bits {sorted(revision)})")
    right = max(x for x, _ in corners) + arguments.label_gap * top.units
    middle = (min(y for _, y in corners) + max(y for _, y in corners)) / 2
    rows.append(("revision", "label", f"ID[{REVISION_BITS - 1}:0]", "-", "-", top.microns(right), top.microns(middle), "-"))

    # spares of each partition at its own coordinates, which the picture turns by the block's place
    counts = []
    layouts = {}
    for entry in arguments.block:
        inst, _, layout_path = entry.partition("=")
        if inst not in top.components:
            stop(f"{arguments.layout}: no block {inst}")
        if layout_path not in layouts:
            layouts[layout_path] = Layout(pathlib.Path(layout_path))
        block = layouts[layout_path]
        if block.units != top.units:
            stop(f"{layout_path}: {block.units} units a micron, the top has {top.units}")
        found = 0
        for name, (master, place) in sorted(block.components.items()):
            if not SPARE.match(name):
                continue
            if place is None:
                stop(f"{layout_path}: {name} is not placed")
            rows.append(("spare", "cell", name, master, inst, block.microns(place[0]), block.microns(place[1]), "-"))
            found += 1
        if found == 0:
            stop(f"{layout_path}: no spare cell")
        counts.append(f"{inst} {found}")
    write_marks(arguments.out, rows)
    print(f"picture_marks: {top_spares} spare cells of the top, {len(pairs)} revision pairs"
          + "".join(f", {count}" for count in counts))


def changed(arguments):
    before = Layout(arguments.before)
    after = Layout(arguments.after)

    # a net is changed where its pins differ from the earlier layout's, or where it is new
    new = [net for net in after.nets if net not in before.nets]
    rewired = [net for net in after.nets if net in before.nets and after.nets[net] != before.nets[net]]
    removed = [net for net in before.nets if net not in after.nets]
    if not new and not rewired:
        stop(f"{arguments.after}: no net differs from {arguments.before}")
    spare_names = {name for name in after.components if SPARE.match(name)}
    pins_before = before.pins_of(spare_names)
    pins_after = after.pins_of(spare_names)
    used = sorted(name for name in spare_names if pins_before.get(name) != pins_after.get(name))

    # a cluster's tie nets only lose the pins of the spares that the change takes, and lie under them
    ties = [net for net in rewired if SPARE_TIE.match(net) and after.nets[net] < before.nets[net]]
    drawn = sorted(set(new + rewired) - set(ties))

    # the spares taken up, with a ring around those of each cluster
    rows = [("changed", "net", net, "-", "-", "-", "-", "-") for net in drawn]
    for name in used:
        rows.append(("used", "inst", name, after.components[name][0], "-", "-", "-", f"cluster_{CLUSTER.match(name).group(1)}"))
    write_marks(arguments.out, rows)
    print(f"picture_marks: {len(new) + len(rewired)} changed nets ({len(new)} new, {len(rewired)} rewired, "
          f"{len(removed)} removed), {len(drawn)} drawn without {len(ties)} tie nets of the clusters, "
          f"{len(used)} spare cells rewired")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
spare_command = commands.add_parser("spares")
spare_command.add_argument("--layout", type=pathlib.Path, required=True)
spare_command.add_argument("--block", action="append", default=[], metavar="INST=DEF")
spare_command.add_argument("--label-gap", type=float, default=4.0)
spare_command.add_argument("--out", type=pathlib.Path, required=True)
changed_command = commands.add_parser("changed")
changed_command.add_argument("--before", type=pathlib.Path, required=True)
changed_command.add_argument("--after", type=pathlib.Path, required=True)
changed_command.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
{"spares": spares, "changed": changed}[arguments.command](arguments)
