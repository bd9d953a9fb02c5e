import re
import sys

# a layout whose first signal pin stands one 48 nm step east of where it was
source, target = sys.argv[1:3]
text = open(source).read()
pins = text.index("\nPINS ")
for match in re.finditer(r"- (\S+) \+ NET (?!VDD|VSS).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[pins:], re.S):
    start, end = match.span(2)
    text = text[: pins + start] + str(int(match.group(2)) + 48) + text[pins + end :]
    print(f"shift_pin: moved {match.group(1)}")
    break
else:
    sys.exit(f"shift_pin: no signal pin in {source}")
open(target, "w").write(text)
