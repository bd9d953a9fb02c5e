import argparse
import collections
import pathlib
import re
import sys

# sign-off's port entries for the budgets that a partition's budget file sets: one entry for each
# port group, whose -min may be at most its first value and whose -max at least its second
LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(min|max) (-?\d+(?:\.\d+)?) \[get_ports \{?([\w\[\]*]+)\}?\]$")

parser = argparse.ArgumentParser()
parser.add_argument("budgets")
parser.add_argument("output")
arguments = parser.parse_args()

groups = collections.defaultdict(lambda: {"min": [], "max": []})
for number, line in enumerate(pathlib.Path(arguments.budgets).read_text().splitlines(), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    found = LINE.match(line)
    if found is None:
        sys.exit(f"budget_ports: {arguments.budgets}:{number}: cannot read '{line}'")
    direction, side, value, port = found.groups()
    base = re.sub(r"\[.*$", "", port)
    groups[(base, direction)][side].append((port, float(value)))
if not groups:
    sys.exit(f"budget_ports: no budget in {arguments.budgets}")

lines = [f"# written by scripts/budget_ports.py from {arguments.budgets}: each port group's least -max and",
         "# greatest -min, which sign-off holds its constraints to"]


def entry(name, key, least, most):
    return ["", "[[timing.port]]", f'name = "{name}"', f"{key} = [{least / 1000.0:.3f}, {most / 1000.0:.3f}]",
            'driver = "BUFx4_ASAP7_75t_L"', "load_ff = 2.0"]


# a group whose bits leave no common window gets an entry for each bit
for (base, direction), values in sorted(groups.items()):
    if not values["min"] or not values["max"]:
        sys.exit(f"budget_ports: {base} {direction} lacks a -min or a -max")
    key = "input_ns" if direction == "input" else "output_ns"
    least = max(value for _, value in values["min"])
    most = min(value for _, value in values["max"])
    if least <= most:
        lines += entry(base, key, least, most)
        continue
    bits = collections.defaultdict(dict)
    for side in ("min", "max"):
        for port, value in values[side]:
            bits[port][side] = value
    wide = [port for port in bits if "*" in port]
    if wide:
        sys.exit(f"budget_ports: {base} {direction} mixes a whole-bus line with bits")
    for port in sorted(bits, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        if set(bits[port]) != {"min", "max"}:
            sys.exit(f"budget_ports: {port} {direction} lacks a -min or a -max")
        lines += entry(port, key, bits[port]["min"], bits[port]["max"])
pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
