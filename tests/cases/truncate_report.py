# a copy of a timing report cut off inside its last slack line, as an interrupted write leaves it
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
slacks = list(re.finditer(r"^\s*(-?\d+\.)\d+\s+slack \(", text, re.M))
if not slacks:
    sys.exit(f"truncate_report: no slack line in {source}")
cut = slacks[-1].end(1) + 1
open(target, "w").write(text[:cut])
print(f"truncate_report: {source} cut after '{text[slacks[-1].start(1):cut]}' in the last of {len(slacks)} paths")
