"""Copy a placed DEF with its first east-edge pin moved to the west edge."""

import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
east = int(die.group(1))
for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S):
    if abs(int(match.group(2)) - east) < 200:
        x_start, x_end = match.span(2)
        sys.stdout.write(text[:x_start] + str(east - int(match.group(2))) + text[x_end:])
        sys.stderr.write(f"moved {match.group(1)} to the west edge\n")
        break
else:
    sys.exit("no pin on the east edge")
