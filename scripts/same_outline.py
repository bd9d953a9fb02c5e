import argparse
import pathlib
import re
import sys

# C0's top keeps A0's outline and every pin's shapes and place, which the chip's floorplan and the
# register file's abutment hold
parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("layout")
arguments = parser.parse_args()


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"same_outline: {path} is missing")
    text = path.read_text()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if die is None or pins is None:
        sys.exit(f"same_outline: {path} has no DIEAREA or PINS section")
    found = {}
    for block in re.split(r"\n\s*(?=- )", pins.group(2).strip()):
        name = re.match(r"- (\S+) ", block)
        if name is None:
            sys.exit(f"same_outline: {path}: cannot read pin '{block[:60]}'")
        shapes = re.findall(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", block)
        places = re.findall(r"\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)", block)
        if not shapes or not places:
            sys.exit(f"same_outline: {path}: pin {name.group(1)} has no shape or place")
        found[name.group(1)] = (tuple(shapes), tuple(places))
    if len(found) != int(pins.group(1)):
        sys.exit(f"same_outline: {path}: {len(found)} pins read, PINS says {pins.group(1)}")
    return die.group(1), found


reference_die, reference_pins = read(arguments.reference)
die, pins = read(arguments.layout)
misses = []
if die != reference_die:
    misses.append(f"outline {die}, reference {reference_die}")
for name in sorted(set(reference_pins) | set(pins)):
    if name not in pins:
        misses.append(f"pin {name} is missing")
    elif name not in reference_pins:
        misses.append(f"pin {name} is new")
    elif pins[name] != reference_pins[name]:
        misses.append(f"pin {name} at {pins[name][1]}, reference {reference_pins[name][1]}")
for miss in misses[:20]:
    print(f"FAIL {miss}")
if misses:
    print(f"same_outline: {len(misses)} miss(es)")
    sys.exit(1)
print(f"ok   outline {die} and {len(pins)} pins as in {arguments.reference}")
print("same_outline: pass")
