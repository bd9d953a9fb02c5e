"""Copy the committed budgets with the first minimum of one bus raised, which the budget check must refuse."""

import pathlib
import re
import sys

source, target, partition, bus, amount = sys.argv[1:6]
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
        match = line.search(text)
        if not match:
            sys.exit(f"raise_budget: {path} sets no minimum of {bus}")
        value = float(match.group(2)) + float(amount)
        text = text[: match.start(2)] + f"{value:g}" + text[match.end(2) :]
        raised = f"{match.group(0)} -> {value:g}"
    (target / path.name).write_text(text)
if raised is None:
    sys.exit(f"raise_budget: no {partition}_budgets.sdc in {source}")
print(f"raise_budget: {raised}")
