import argparse
import hashlib
import pathlib
import sys

LEVELS = ("rmi_slice", "rmi_frontend", "rmi_top")
RELEASED = {"A0": "build/pnr", "B0": "build/eco", "C0": "build/c0"}

parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=sorted(RELEASED), required=True)
parser.add_argument("--digests", action="append", required=True, help="a release's digests, once for each release")
parser.add_argument("layouts")
arguments = parser.parse_args()

digests = {}
for path in arguments.digests:
    if not pathlib.Path(path).is_file():
        sys.exit(f"release_layouts: {path} is missing")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"release_layouts: {path}:{number}: cannot read '{line}'")
        if fields[1] in digests:
            sys.exit(f"release_layouts: {path}:{number}: {fields[1]} has a released digest already")
        digests[fields[1]] = fields[0]

misses = 0
for level in LEVELS:
    released = digests.get(f"{RELEASED[arguments.revision]}/{level}/final.def")
    layout = pathlib.Path(arguments.layouts) / level / "final.def"
    if released is None:
        print(f"FAIL {level}: no released digest of {arguments.revision}")
        misses += 1
        continue
    if not layout.exists():
        print(f"FAIL {level}: {layout} is missing")
        misses += 1
        continue
    actual = hashlib.sha256(layout.read_bytes()).hexdigest()
    if actual != released:
        print(f"FAIL {level}: {layout} is {actual[:16]}, released {released[:16]}")
        misses += 1
    else:
        print(f"ok   {level}: {actual[:16]}")

if misses:
    print(f"release_layouts: {misses} miss(es)")
    sys.exit(1)
print("release_layouts: pass")
