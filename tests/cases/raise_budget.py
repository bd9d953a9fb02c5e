"""Copy the committed budgets with the first minimum of one bus raised, which the budget check must refuse,
or with every minimum of the bus raised (a sixth argument: all), which flat timing must refuse."""

import pathlib
import re
import sys

source, target, partition, bus, amount = sys.argv[1:6]
every = len(sys.argv) > 6 and sys.argv[6] == "all"
source = pathlib.Path(source)
target = pathlib.Path(target)
target.mkdir(parents=True, exist_ok=True)
files = sorted(source.glob("*_budgets.sdc"))
if not files:
    sys.exit(f"raise_budget: no budgets in {source}")

line = re.compile(r"^(set_\w+_delay \{\*\}\$outside -min )(-?\d+(?:\.\d+)?)( \[get_ports \{?" + re.escape(bus) + r"(?:\[[^]]*\])?\}?\])$", re.M)
raised = None
for path in files:
    text = path.read_text()
    if path.name == f"{partition}_budgets.sdc":
        matches = list(line.finditer(text))
        if not matches:
            sys.exit(f"raise_budget: {path} sets no minimum of {bus}")
        for match in reversed(matches if every else matches[:1]):
            value = float(match.group(2)) + float(amount)
            text = text[: match.start(2)] + f"{value:g}" + text[match.end(2) :]
        raised = f"{len(matches) if every else 1} minimum(s) of {bus} raised by {amount} ps"
    (target / path.name).write_text(text)
if raised is None:
    sys.exit(f"raise_budget: no {partition}_budgets.sdc in {source}")
print(f"raise_budget: {raised}")
