"""Copy a layout with every clock-tree buffer cut to the smallest LVT buffer."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(\s*- clkbuf\S*) BUF\w+_ASAP7_75t_S?L ", r"\1 BUFx2_ASAP7_75t_L ", text, flags=re.M)
if count == 0:
    sys.exit(f"weak_clock: no clock-tree buffer in {source}")
open(target, "w").write(text)
print(f"weak_clock: {count} clock-tree buffers made BUFx2")
