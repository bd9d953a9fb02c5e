"""Copy a partition's abstract LEF with the first pin rectangle moved one nanometre east, as a change
that reached a pin would leave it."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^\s*PIN \S+\s*$(.*?)^\s*END \S+\s*$", text, re.M | re.S)
if pin is None:
    sys.exit(f"view_edit: no PIN in {source}")
rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", pin.group(1))
if rect is None:
    sys.exit(f"view_edit: the first pin of {source} has no RECT")
values = [float(value) for value in rect.groups()]
moved = f"RECT {values[0] + 0.001:.3f} {values[1]:.3f} {values[2] + 0.001:.3f} {values[3]:.3f} ;"
start = pin.start(1) + rect.start()
end = pin.start(1) + rect.end()
open(target, "w").write(text[:start] + moved + text[end:])
print(f"view_edit: {rect.group(0)} became {moved} in {target}")
