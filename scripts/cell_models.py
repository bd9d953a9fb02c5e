import argparse
import pathlib
import re
import sys

# the PDK has RVT models only. LVT and SLVT cells have the same function, so each
# module is written again under their suffixes, and the UDPs once.
FLAVORS = ("R", "L", "SL")

# with specify blocks off every cell switches in zero time, and a flop behind a deeper
# clock branch would take its neighbour's new value at the same edge. Flop outputs
# therefore get 100 ps.
FLOP_DELAY = "#0.1"

# With --deferred a flop's output follows its state through a nonblocking copy instead, which
# lands after every clock pin has seen the edge, as registers do in the RTL. The bench needs this,
# because it fails any output that changes between clock edges. The copy takes the state's start
# value too, unknown or random (seen on 256 flops from a random start).
def deferred_output(match):
    indent, pin, state = match.groups()
    return (f"{indent}reg deferred_{pin};\n"
            f"{indent}always @({state}) deferred_{pin} <= {state};\n"
            f"{indent}buf ({pin}, deferred_{pin});")


arguments = argparse.ArgumentParser()
arguments.add_argument("--deferred", action="store_true")
arguments.add_argument("source", type=pathlib.Path)
arguments.add_argument("output", type=pathlib.Path)
options = arguments.parse_args()
source = options.source
output = options.output
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
if len(files) < 6:
    sys.exit(f"cell_models: expected five model files and empty.v in {source}")

primitives = {}
modules = []
for path in files:
    text = path.read_text()
    for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
        name = re.match(r"primitive\s+(\w+)", primitive).group(1)
        if primitives.setdefault(name, primitive) != primitive:
            sys.exit(f"cell_models: two different UDPs named {name}")
    found = re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
    if not found:
        sys.exit(f"cell_models: no module in {path}")
    modules += found

flops = 0
lines = ["`timescale 1ns/10ps", "`celldefine"]
lines += primitives.values()
for flavor in FLAVORS:
    for module in modules:
        name = re.match(r"module\s+(\w+)", module).group(1)
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"cell_models: unexpected cell {name}")
        if re.match(r"(DFF|SDF)", name):
            if options.deferred:
                module, count = re.subn(r"^(\s*)buf \((QN?), (\w+)\);", deferred_output, module, flags=re.M)
            else:
                module, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf {FLOP_DELAY} (\2,", module, flags=re.M)
            if count != 1:
                sys.exit(f"cell_models: no single output buffer in {name}")
            flops += flavor == "R"
        lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module))
lines.append("`endcelldefine")

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")
outputs = "with deferred outputs" if options.deferred else f"delayed by {FLOP_DELAY} ns"
print(f"cell_models: {len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} UDPs, "
      f"{flops} flip-flops {outputs}")
