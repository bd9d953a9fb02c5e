"""Copy a netlist with every other LVT cell made SLVT, which breaks the 35% cap."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
count = 0


def swap(match):
    global count
    count += 1
    return match.group(1) + ("_ASAP7_75t_SL " if count % 2 else "_ASAP7_75t_L ")


text = re.sub(r"^( (?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L ", swap, text, flags=re.M)
if count == 0:
    sys.exit(f"slvt_swap: no LVT cell in {source}")
open(target, "w").write(text)
print(f"slvt_swap: {(count + 1) // 2} of {count} LVT cells made SLVT")
