import argparse
import collections
import pathlib
import re
import sys

import cell_kinds

# a spare gate or flip-flop, or one of its cluster's two ties
SPARE_CELL = re.compile(r"^spare_(\d+)_([a-z]+\d*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie_(low|high)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}

parser = argparse.ArgumentParser()
parser.add_argument("layout", type=pathlib.Path)
parser.add_argument("--level", required=True)
parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
parser.add_argument("--min-density-pct", type=float, required=True)
parser.add_argument("--max-distance-um", type=float, required=True)
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"spare_check: {len(failures)} miss(es)")
        sys.exit(1)
    print("spare_check: pass")
    sys.exit(0)


def stop(message):
    fail(message)
    finish()


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if found is None:
        stop(f"{arguments.layout}: no {name} section")
    statements = [" ".join(part.split()) for part in found.group(2).split(";")]
    if statements[-1]:
        stop(f"{arguments.layout}: {name} ends without ';': '{statements[-1][:80]}'")
    statements = statements[:-1]
    if len(statements) != int(found.group(1)):
        stop(f"{arguments.layout}: {name} announces {found.group(1)} entries and holds {len(statements)}")
    return statements


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# the layout: every component with its master and place, and the pins of every net
outlines = {}
for lef in arguments.lef:
    try:
        outlines.update(cell_kinds.read_outlines(lef))
    except SystemExit as error:
        stop(str(error.code))
if not arguments.layout.is_file():
    stop(f"missing layout {arguments.layout}")
text = arguments.layout.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    stop(f"{arguments.layout}: no UNITS line")
units = int(units.group(1))

components = {}
for statement in section(text, "COMPONENTS"):
    found = re.match(r"- (\S+) (\S+)(.*)$", statement)
    if found is None:
        stop(f"{arguments.layout}: cannot read component '{statement[:80]}'")
    name, master, rest = unescape(found.group(1)), found.group(2), found.group(3)
    place = PLACEMENT.search(rest)
    if place is None and "UNPLACED" not in rest:
        stop(f"{arguments.layout}: cannot read the place of '{statement[:80]}'")
    components[name] = (master, place and (int(place.group(2)), int(place.group(3)), place.group(4)))

pins = collections.defaultdict(dict)
for statement in section(text, "NETS"):
    found = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)( \+.*)?$", statement)
    if found is None:
        stop(f"{arguments.layout}: cannot read net '{statement[:80]}'")
    net = unescape(found.group(1))
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2)):
        if inst == "PIN":
            continue
        inst = unescape(inst)
        if inst not in components:
            stop(f"{arguments.layout}: net {net} names no component {inst}")
        pins[inst][pin] = net
del text

# classes as the cell classes count them; blocks, taps and fill are neither logic nor places to reach
flop_outputs = {pins[name]["QN"] for name, (master, _) in components.items()
                if cell_kinds.FLOP.match(master) and "QN" in pins[name]}
clusters = collections.defaultdict(list)
ties = collections.defaultdict(set)
spares = collections.Counter()
logic = 0
cells = []
for name, (master, place) in components.items():
    try:
        kind = cell_kinds.classify(master, name, flop_outputs, pins[name])
    except SystemExit as error:
        stop(str(error.code))
    if kind in ("memory", "partition", "tap", "fill"):
        continue
    if master not in outlines:
        stop(f"{name} is of master {master}, which no LEF given holds")
    if place is None:
        fail(f"{name} is not placed")
        continue
    x, y, orient = place
    width, height = outlines[master]
    if orient in ROTATED:
        width, height = height, width
    centre = (x / units + width / 2, y / units + height / 2)
    if kind == "spare":
        cell = SPARE_CELL.match(name)
        tie = SPARE_TIE.match(name)
        if tie:
            clusters[int(tie.group(1))].append(centre)
            ties[int(tie.group(1))].add(tie.group(2))
        elif cell:
            clusters[int(cell.group(1))].append(centre)
            spares[cell.group(2)] += 1
        else:
            fail(f"{name} is named as a spare cell but not as spare_CLUSTER_KIND_N or spare_CLUSTER_tie_LEVEL")
        continue
    if kind == "logic":
        logic += 1
    cells.append((name, centre))

print(f"spare_check: {arguments.level} from {arguments.layout}, {len(components):,} components")
if not clusters:
    stop("no spare cell in the layout")
if logic == 0 or not cells:
    stop("no logic cell in the layout")
for cluster in sorted(clusters):
    missing = {"low", "high"} - ties[cluster]
    if missing:
        fail(f"cluster {cluster} has no tie_{' or tie_'.join(sorted(missing))}")

# density: spare gates and flip-flops against the logic cells, ties left out
total = sum(spares.values())
density = 100.0 * total / logic
print(f"{len(clusters)} clusters, {total:,} spare cells ({', '.join(f'{kind} {count}' for kind, count in sorted(spares.items()))})")
text = f"density {density:.2f}% of {logic:,} logic cells, at least {arguments.min_density_pct:.2f}%"
if density < arguments.min_density_pct:
    fail(text)
else:
    print(f"ok   {text}")

# distance: from every placed standard cell to the centre of the nearest cluster, the mean of its
# cells' centres, along the axes as a wire runs
centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
           for members in clusters.values()]
worst = (-1.0, None, None)
beyond = 0
for name, (x, y) in cells:
    distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
    if distance > arguments.max_distance_um:
        beyond += 1
    if distance > worst[0]:
        worst = (distance, name, (x, y))
distance, name, (x, y) = worst
text = (f"largest distance to a cluster {distance:.2f} um, from {name} at ({x:.2f}, {y:.2f}) um, over "
        f"{len(cells):,} cells, at most {arguments.max_distance_um:.2f} um")
if beyond:
    fail(f"{text}: {beyond:,} cells farther")
else:
    print(f"ok   {text}")
finish()
