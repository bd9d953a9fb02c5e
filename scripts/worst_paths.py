import argparse
import os
import pathlib
import re
import sys

CHECKS = (("setup", "SS", "Setup"), ("hold", "FF", "Hold"))
SHOWN = 3
NAME_LIMIT = 40

STAGE = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+|\d+\s+)*-?\d+\.\d+)\s+[v^]\s+"
                   r"(?P<pin>\S+)\s+\((?P<cell>[^()\s]+)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("configs", nargs="+", metavar="CONFIG")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()
signoff_build = pathlib.Path(os.environ.get("SIGNOFF_BUILD", "build/signoff"))


def fail(message):
    sys.exit(f"worst_paths: {message}")


def short_name(name):
    if "/" in name:
        instance, _, pin = name.rpartition("/")
        return short_name(instance) + "/" + pin
    name = re.sub(r"\$_\w+$", "", name)
    parts = name.split(".")
    while len(name) > NAME_LIMIT and len(parts) > 2:
        parts = parts[:1] + parts[2:]
        name = parts[0] + "..." + ".".join(parts[1:])
    return name


def short_cell(cell):
    return cell.replace("_ASAP7_75t", "")


def heading_value(lines, key):
    for index, line in enumerate(lines):
        if line.startswith(key + ":"):
            text = line[len(key) + 1:].strip()
            if "(" not in text and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                text += " " + lines[index + 1].strip()
            name, _, kind = text.partition(" (")
            return name.strip(), kind.rstrip(")")
    return None, None


# one path: its ends, slack and the slowest stage of its data path
def read_path(lines, where):
    start, start_kind = heading_value(lines, "Startpoint")
    end, _ = heading_value(lines, "Endpoint")
    if start is None or end is None:
        fail(f"{where}: no startpoint or endpoint")
    group, _ = heading_value(lines, "Path Group")

    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        fail(f"{where} ({start} to {end}): no data arrival time")
    slack_lines = [line for line in lines[arrival:] if "slack" in line]
    if not slack_lines:
        fail(f"{where} ({start} to {end}): no slack line")
    found = SLACK.match(slack_lines[-1])
    if found is None:
        fail(f"{where} ({start} to {end}): cannot read the slack line '{slack_lines[-1].strip()}'")
    slack = float(found.group(1))

    # the data path starts after the input delay of a port, or at the launching pin of an instance
    first = None
    for index, line in enumerate(lines[:arrival]):
        if (start_kind or "").startswith("input port") and line.strip().endswith("input external delay"):
            first = index + 1
            break
        stage = STAGE.match(line)
        if stage and stage.group("pin").startswith(start + "/"):
            first = index + 1
            break
    if first is None:
        fail(f"{where} ({start} to {end}): cannot find where the data path starts")

    slowest = None
    for line in lines[first:arrival]:
        stage = STAGE.match(line)
        if stage is None or stage.group("cell") in ("in", "out"):
            continue
        delay = float(stage.group("numbers").split()[-2])
        if slowest is None or delay > slowest[2]:
            slowest = (stage.group("pin"), stage.group("cell"), delay)
    if slowest is None:
        fail(f"{where} ({start} to {end}): no stage in its data path")
    return dict(start=start, end=end, group=group, slack=slack, stage=slowest)


def read_report(path):
    if not path.is_file():
        fail(f"missing report {path}")
    blocks = re.split(r"^(?=Startpoint:)", path.read_text(), flags=re.M)
    paths = [read_path(block.splitlines(), f"{path}, path {number}")
             for number, block in enumerate(blocks[1:], 1)]
    if not paths:
        fail(f"no path in {path}")
    return paths


# the report is sorted within each path group only, so the paths are sorted again, and an
# endpoint reached by several paths keeps its worst
def worst(paths):
    distinct = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        distinct.setdefault(path["end"], path)
    return list(distinct.values())[:SHOWN]


def literal(text):
    return f"``{text}``"


for config in arguments.configs:
    rows = []
    for kind, corner, label in CHECKS:
        report = signoff_build / config / "timing" / arguments.mode / corner / f"{kind}.rpt"
        for path in worst(read_report(report)):
            pin, cell, delay = path["stage"]
            rows.append([f"{label} {corner} ({path['group']})", literal(short_name(path["start"])),
                         literal(short_name(path["end"])), f"{1000.0 * path['slack']:+.1f}",
                         literal(short_name(pin)), short_cell(cell), f"{1000.0 * delay:.1f}"])

    print(f".. list-table:: {config}, worst setup paths at SS and hold paths at FF, mode {arguments.mode}")
    print("   :header-rows: 1")
    print()
    header = ["Check", "Startpoint", "Endpoint", "Slack (ps)", "Slowest stage", "Cell", "Delay (ps)"]
    for row in [header] + rows:
        print("\n".join(("   * - " if column == 0 else "     - ") + text for column, text in enumerate(row)))
    print()
