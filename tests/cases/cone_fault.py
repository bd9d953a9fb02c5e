"""Copy a gate netlist with one fault: the first NOR2 made a NAND2 (gate), or the text cut inside an
instance (cut), as a wrong or an interrupted synthesis would leave it."""

import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()
if fault == "gate":
    found = re.search(r"^  NOR2x1_ASAP7_75t_(S?L) (\S+)", text, re.M)
    if found is None:
        sys.exit(f"cone_fault: no NOR2x1 in {source}")
    text = text[:found.start()] + f"  NAND2x1_ASAP7_75t_{found.group(1)} {found.group(2)}" + text[found.end():]
    print(f"cone_fault: {found.group(2)} is a NAND2 in {target}")
elif fault == "cut":
    found = list(re.finditer(r"^    \.\w+\(", text, re.M))
    if not found:
        sys.exit(f"cone_fault: no instance pin in {source}")
    middle = found[len(found) // 2]
    text = text[:middle.end()]
    print(f"cone_fault: {target} ends inside an instance, after {len(text):,} characters")
else:
    sys.exit(f"cone_fault: no fault {fault}")
open(target, "w").write(text)
