import json
import sys

# a copy of a sign-off report with one of its figures set to another value
source, figure, value, target = sys.argv[1:5]
try:
    report = json.load(open(source))
except (OSError, ValueError) as error:
    sys.exit(f"report_figure: cannot read {source}: {error}")
figures = report.get("figures", {})
if figure not in figures:
    sys.exit(f"report_figure: {source} has no figure {figure}")
print(f"report_figure: {figure} {figures[figure]} made {value}")
figures[figure] = float(value)
json.dump(report, open(target, "w"), indent=2)
