import sys

# a copy of an open items file with the row of one key dropped, or with a row added for it
action, key, source, target = sys.argv[1:5]
rows = open(source).read().splitlines(keepends=True)
listed = [row for row in rows if row.split() and row.split()[0] == key]
if action == "drop":
    if not listed:
        sys.exit(f"pending_rows: no row of {key} in {source}")
    rows = [row for row in rows if row not in listed]
elif action == "add":
    if listed:
        sys.exit(f"pending_rows: {key} is listed already in {source}")
    if rows and not rows[-1].endswith("\n"):
        rows[-1] += "\n"
    rows.append(f"{key}  a row for a target that is met\n")
else:
    sys.exit(f"pending_rows: no action {action}")
open(target, "w").write("".join(rows))
