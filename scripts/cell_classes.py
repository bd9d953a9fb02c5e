import argparse
import os
import pathlib
import sys

from cell_kinds import (BLOCKS, CLASSES, LEVELS, PARTITIONS, count, def_components, fail, kit_sizes, number,
                        physical_from_def, read_sizes, standard)

# each revision's layouts and the synthesis that it was laid out from
REVISIONS = (("A0", "PNR_BUILD", "build/pnr", "SYNTH_DIR", "build/synth"),
             ("B0", "ECO_BUILD", "build/eco", "SYNTH_DIR", "build/synth"),
             ("C0", "C0_BUILD", "build/c0", "C0_SYNTH_DIR", "build/synth_c0"),
             ("D0", "D0_BUILD", "build/d0", "D0_SYNTH_DIR", "build/synth_d0"))

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".")
parser.add_argument("--revisions", default="A0,B0,C0")
arguments = parser.parse_args()
root = pathlib.Path(arguments.root)
if "FLOW_HOME" not in os.environ:
    sys.exit("cell_classes: FLOW_HOME is not set")
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
areas = kit_sizes(platform, root)
wanted = arguments.revisions.split(",")

# partitions take the outline of their own revision's abstract
for revision, variable, default, synth_variable, synth_default in REVISIONS:
    if revision not in wanted:
        continue
    layout_build = root / os.environ.get(variable, default)
    synth_build = root / os.environ.get(synth_variable, synth_default)
    sizes = dict(areas)
    for partition in PARTITIONS:
        sizes.update(read_sizes(layout_build / partition / f"{partition}.lef"))
    synthesized = {level: count(synth_build / level / "netlist.v", level, sizes)[0] for level in LEVELS}
    placed = {}
    notes = []
    for level in LEVELS:
        netlist = layout_build / level / "final.v"
        cells, area, total = count(netlist, level, sizes)
        layout = layout_build / level / "final.def"
        if cells["tap"] + cells["fill"] == 0:
            extra_cells, extra_area = physical_from_def(layout, sizes)
            cells.update(extra_cells)
            area.update(extra_area)
            total += sum(extra_cells.values())
            notes.append(f"{revision} {level}: tap and filler cells counted from {layout}, since {netlist} has none.")
        components = def_components(layout)
        if components is not None and components != total:
            fail(f"{netlist} holds {total} instances, {layout} {components}")
        placed[level] = (cells, area)

    print(f".. list-table:: {revision} cells by class, synthesized and routed, with the routed cells' area in um2")
    print("   :header-rows: 1")
    print()
    header = ["Class"]
    for level in LEVELS:
        header += [f"{level} synthesized", f"{level} routed", f"{level} area"]
    rows = [header]
    for kind, label in [row[:2] for row in CLASSES] + [("standard", "Standard cells, total")] + list(BLOCKS):
        row = [label]
        for level in LEVELS:
            cells, area = placed[level]
            if kind == "standard":
                row += [number(standard(synthesized[level])), number(standard(cells)),
                        f"{sum(area[name] for name, _, _ in CLASSES):,.1f}"]
            else:
                row += [number(synthesized[level][kind]), number(cells[kind]), f"{area[kind]:,.1f}"]
        rows.append(row)
    for row in rows:
        print("\n".join(("   * - " if column == 0 else "     - ") + text for column, text in enumerate(row)))
    print()

    # growth from synthesis to the routed layout, the largest share first
    for level in LEVELS:
        cells = placed[level][0]
        before = standard(synthesized[level])
        after = standard(cells)
        changes = sorted(((cells[kind] - synthesized[level][kind], noun) for kind, _, noun in CLASSES
                          if cells[kind] != synthesized[level][kind]), reverse=True)
        shares = [f"{change:+,} {noun}" for change, noun in changes]
        shares = ", ".join(shares[:-1]) + " and " + shares[-1] if len(shares) > 1 else "".join(shares)
        print(f"- {revision} {level} grows from {number(before)} synthesized to {number(after)} routed standard cells "
              f"({100.0 * (after - before) / before:+.0f}%): {shares}.")
    print()
    for note in notes:
        print(note)
        print()
