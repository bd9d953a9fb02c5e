"""Copy a layout without the spare clusters whose cells lie, on average, inside a box (um)."""

import re
import sys

source, target = sys.argv[1:3]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    sys.exit(f"drop_spares: no UNITS line in {source}")
units = int(units.group(1))

places = {}
for cluster, x, y in re.findall(r"^\s*- spare_(\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
    places.setdefault(int(cluster), []).append((int(x) / units, int(y) / units))
dropped = set()
for cluster, points in places.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if x0 <= x < x1 and y0 <= y < y1:
        dropped.add(cluster)
if not dropped:
    sys.exit(f"drop_spares: no spare cluster inside ({x0}, {y0}) to ({x1}, {y1}) in {source}")


def spare_of_dropped(name):
    found = re.match(r"spare_(\d+)_", name)
    return found is not None and int(found.group(1)) in dropped


# one section with some statements left out or changed, and its count set again
def edit(text, name, change):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if found is None:
        sys.exit(f"drop_spares: no {name} section in {source}")
    statements = found.group(2).split(";")
    tail = statements.pop()
    kept = [statement for statement in (change(part) for part in statements) if statement is not None]
    body = "".join(statement + ";" for statement in kept) + tail
    return text[:found.start()] + f"{name} {len(kept)} ;\n" + body + text[found.end(2):]


def component(statement):
    name = re.match(r"\s*- (\S+)", statement).group(1)
    return None if spare_of_dropped(name) else statement


def net(statement):
    name = re.match(r"\s*- (\S+)", statement).group(1)
    if spare_of_dropped(name):
        return None
    return re.sub(r"\( (spare_\S+) \S+ \)", lambda pin: "" if spare_of_dropped(pin.group(1)) else pin.group(0), statement)


text = edit(text, "COMPONENTS", component)
text = edit(text, "NETS", net)
open(target, "w").write(text)
print(f"drop_spares: {len(dropped)} of {len(places)} clusters removed, {', '.join(map(str, sorted(dropped)))}")
