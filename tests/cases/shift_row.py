import re
import sys

# a layout that differs from its source by one placement row moved one site to the east
source, target = sys.argv[1:3]
moved = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        row = re.match(r"(ROW \S+ \S+ )(\d+)( .*)", line)
        if row and not moved:
            line = f"{row.group(1)}{int(row.group(2)) + 54}{row.group(3)}\n"
            moved = True
        writer.write(line)
if not moved:
    sys.exit(f"shift_row: no ROW in {source}")
