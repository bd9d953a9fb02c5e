import sys

# a [[retimed]] list that has lost its first register, as one edited by hand would
source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
names = [number for number, line in enumerate(lines) if line.startswith('  "')]
if not names:
    sys.exit(f"drop_retimed: no register in {source}")
del lines[names[0]]
open(target, "w").write("".join(lines))
