import argparse
import hashlib
import pathlib
import sys

# views that a change of metal alone hands on unchanged must equal the earlier revision's byte for
# byte; a text view's first differing line is shown
parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--reference", type=pathlib.Path, required=True)
parser.add_argument("--views", type=pathlib.Path, required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

misses = []
for name in arguments.files:
    reference = arguments.reference / name
    view = arguments.views / name
    missing = [str(path) for path in (reference, view) if not path.is_file()]
    if missing:
        misses.append(f"{name}: missing {', '.join(missing)}")
        continue
    old = reference.read_bytes()
    new = view.read_bytes()
    if not old or not new:
        misses.append(f"{name}: an empty file")
        continue
    if old == new:
        print(f"ok   {name} {hashlib.sha256(new).hexdigest()[:12]} ({len(new):,} bytes)")
        continue
    where = f"{len(old):,} against {len(new):,} bytes"
    if not name.endswith(".gds"):
        old_lines = old.decode(errors="replace").splitlines()
        new_lines = new.decode(errors="replace").splitlines()
        for number, (line_old, line_new) in enumerate(zip(old_lines, new_lines), 1):
            if line_old != line_new:
                where = f"line {number}: '{line_new.strip()[:70]}', was '{line_old.strip()[:70]}'"
                break
        else:
            where = f"{len(old_lines)} against {len(new_lines)} lines"
    misses.append(f"{name} differs from {reference}: {where}")

for miss in misses:
    print(f"FAIL {miss}")
if misses:
    print(f"same_views: {arguments.name}: {len(misses)} miss(es)")
    sys.exit(1)
print(f"same_views: {arguments.name}: pass")
