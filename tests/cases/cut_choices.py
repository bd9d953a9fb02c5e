#!/usr/bin/env python3
import sys

# the first register line loses its name, as a file cut short or written by another version would
cut = False
for line in sys.stdin:
    fields = line.split()
    if not cut and fields and fields[0] == "register":
        line = " ".join(fields[:3]) + "\n"
        cut = True
    sys.stdout.write(line)
if not cut:
    sys.exit("cut_choices.py: no register line to cut")
