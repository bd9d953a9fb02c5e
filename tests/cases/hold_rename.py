"""Copy a netlist with every timing-repair buffer renamed as a hold buffer, which breaks B0's 10% cap."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
count = 0


def rename(match):
    global count
    count += 1
    return f"{match.group(1)} hold{900000 + count} ("


text = re.sub(r"^( BUFx\w+_ASAP7_75t_S?L) (?!hold\d)\w+ \(", rename, text, flags=re.M)
if count == 0:
    sys.exit(f"hold_rename: no buffer in {source}")
open(target, "w").write(text)
print(f"hold_rename: {count} buffers renamed as hold buffers")
