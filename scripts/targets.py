import argparse
import json
import os
import pathlib
import re
import sys

PARTITIONS = ("rmi_slice", "rmi_frontend")
LEVELS = PARTITIONS + ("rmi_top",)
COPIES = {"rmi_slice": 4, "rmi_frontend": 1, "rmi_top": 1}
MACROS = {"rmi_sram_1r1w_128x64", "rmi_slice", "rmi_frontend"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SLVT_LIMIT = 35.0
HOLD_LIMIT = 10.0
IR_LIMIT = 3.0
CELL_ESTIMATE = 111000

# C0's own targets, against B0's figures
C0_HOLD_LIMIT = 3.0
C0_INVERTERS_PER_FLOP = 0.25
C0_REPAIR_LIMIT = 24000
C0_CELL_LIMIT = 150000
C0_POWER_LIMIT_MW = 92.8
C0_SETUP_LIMIT_PS = 20.0

# the targets of D0 and the later steppings, where D0's power is C0's 97.28 mW plus 1%
D0_SETUP_LIMIT_PS = 20.0
D0_HOLD_LIMIT_PS = 0.0
D0_POWER_LIMIT_MW = 98.3

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".")
parser.add_argument("--revision", choices=("A0", "B0", "C0", "D0", "D1", "E0"), default="A0")
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
parser.add_argument("--pending", help="open items, signoff/pending unless given")
arguments = parser.parse_args()
root = pathlib.Path(arguments.root)
pending_path = pathlib.Path(arguments.pending) if arguments.pending else root / "signoff/pending"
pnr_build = pathlib.Path(os.environ.get("LAYOUT_BUILD", root / "build/pnr"))
signoff_build = pathlib.Path(os.environ.get("SIGNOFF_BUILD", root / "build/signoff"))
checks_build = pathlib.Path(os.environ.get("CHECKS_BUILD", root / "build/checks"))
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
suffix = "" if arguments.revision == "A0" else "_" + arguments.revision.lower()


# a level that the revision takes from an earlier one, as D1 takes D0's slice, names its own layout
# folder and sign-off configuration
def layout_build(level):
    return pathlib.Path(os.environ.get(f"LAYOUT_BUILD_{level}") or pnr_build)


def signoff_report(level):
    return signoff_build / (os.environ.get(f"SIGNOFF_CONFIG_{level}") or level + suffix) / "report.json"


def report_figures(level):
    report = signoff_report(level)
    return report, json.loads(report.read_text()).get("figures", {}) if report.exists() else {}

# every target has a key of its revision, which a row of signoff/pending may name while the target is missed
TARGETS = {
    "A0": ("slvt_share", "ir_drop"),
    "B0": ("slvt_share", "hold_buffers", "ir_drop"),
    "C0": ("slvt_share", "hold_buffers", "ir_drop", "flop_inverters", "repair_buffers", "placed_cells", "power",
           "setup"),
    "D0": ("slvt_share", "ir_drop", "setup", "hold", "power"),
    "D1": ("slvt_share", "ir_drop", "setup", "hold"),
    "E0": ("slvt_share", "ir_drop", "setup", "hold"),
}
KEYS = {f"{revision.lower()}_{target}": revision for revision, targets in TARGETS.items() for target in targets}
KEY_WIDTH = max(len(key) for key in KEYS) + 2

failures = []
opened = []
judged = set()
missed = set()


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_pending(path):
    # rows of the sign-off command (NAME:CHECK[:ITEM]) are its own; a bare key must name a target
    rows = {}
    if not path.exists():
        fail(f"no open items file {path}")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        key = fields[0]
        if ":" in key:
            continue
        if key not in KEYS:
            fail(f"{path}:{number}: {key} is no target of the project's checks")
        elif len(fields) < 2:
            fail(f"{path}:{number}: {key} has no reason")
        elif key in rows:
            fail(f"{path}:{number}: {key} is listed twice")
        else:
            rows[key] = fields[1].strip()
    return rows


pending = read_pending(pending_path)


def judge(target, text, met):
    key = f"{arguments.revision.lower()}_{target}"
    judged.add(key)
    if met:
        print(f"ok   {key:<{KEY_WIDTH}}{text}")
        return
    missed.add(key)
    if key in pending:
        opened.append(key)
        print(f"open {key:<{KEY_WIDTH}}{text}")
        print(f"     {'':<{KEY_WIDTH}}pending: {pending[key]}")
    else:
        fail(f"{key:<{KEY_WIDTH}}{text}")


def finish():
    # a row whose target was measured and met must leave signoff/pending
    for key in sorted(pending):
        if KEYS[key] == arguments.revision and key in judged and key not in missed:
            fail(f"{key:<{KEY_WIDTH}}met, but listed in {pending_path}: drop the row")
    if failures:
        print(f"targets: {len(failures)} miss(es)")
        sys.exit(1)
    if opened:
        print(f"targets: open, {len(opened)} pending")
        sys.exit(0)
    print("targets: pass")
    sys.exit(0)


# cell areas from the LEF views
areas = {}
for path in [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]:
    if not path.exists():
        fail(f"missing {path}")
        finish()
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(), re.M | re.S):
        areas[name] = float(width) * float(height)


# every statement of the module is a declaration, an assignment or an instance
def read_netlist(path, level):
    text = path.read_text()
    body = re.search(r"^module\s+" + level + r"\b.*?;(.*)^endmodule\b", text, re.M | re.S)
    if body is None:
        fail(f"no module {level} in {path}")
        return None
    masters = {}
    for statement in re.sub(r"//[^\n]*", "", body.group(1)).split(";"):
        statement = " ".join(statement.split())
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        instance = re.match(r"(\w+) (\\\S+|\w+) \(", statement)
        if instance is None:
            fail(f"{path}: cannot read '{statement[:80]}'")
            return None
        masters.setdefault(instance.group(1), []).append(instance.group(2).lstrip("\\"))
    return masters


def netlist_of(level):
    for given in arguments.netlist:
        name, _, path = given.partition("=")
        if name == level:
            return pathlib.Path(path), "given"
    for name, stage in (("final.v", "final"), ("8_placed.v", "placed")):
        path = layout_build(level) / level / name
        if path.exists():
            return path, stage
    return None, None


figures = {}
print(f"{'level':<14}{'netlist':<9}{'cells':>8}{'SLVT':>8}{'hold buffers':>14}{'hold area':>11}{'IR drop':>9}")
for level in LEVELS:
    path, stage = netlist_of(level)
    if path is None:
        fail(f"no netlist of {level} in {layout_build(level) / level}")
        continue
    masters = read_netlist(path, level)
    if masters is None:
        continue
    cells = slvt = holds = 0
    area = hold_area = 0.0
    for master, names in masters.items():
        if master in MACROS or PHYSICAL.match(master):
            continue
        if master not in areas:
            fail(f"{level}: no LEF view of {master}")
            continue
        cells += len(names)
        area += areas[master] * len(names)
        if master.endswith("_ASAP7_75t_SL"):
            slvt += len(names)
        hold = [name for name in names if HOLD_BUFFER.match(name) or master.startswith("HB")]
        holds += len(hold)
        hold_area += areas[master] * len(hold)
    if cells == 0:
        fail(f"{level}: no cells counted in {path}")
        continue

    ir_drop = report_figures(level)[1].get("ir_drop_pct")
    figures[level] = dict(stage=stage, cells=cells, slvt=100.0 * slvt / cells,
                          holds=holds, hold=100.0 * hold_area / area, ir=ir_drop)
    shown = "not run" if ir_drop is None else f"{ir_drop:.2f}%"
    print(f"{level:<14}{stage:<9}{cells:>8}{figures[level]['slvt']:>7.1f}%{holds:>14}"
          f"{figures[level]['hold']:>10.2f}%{shown:>9}")

# SLVT share and hold-buffer area at each level
for level, figure in figures.items():
    judge("slvt_share", f"{level}: SLVT {figure['slvt']:.1f}% of {figure['cells']} cells (limit {SLVT_LIMIT:.0f}%)",
          figure["slvt"] <= SLVT_LIMIT)
    text = (f"{level}: hold buffers {figure['hold']:.2f}% of cell area ({figure['holds']} cells), "
            f"{arguments.revision}")
    if arguments.revision in ("B0", "C0"):
        judge("hold_buffers", f"{text}, limit {HOLD_LIMIT:.0f}%", figure["hold"] <= HOLD_LIMIT)
    else:
        print(f"info {'':<{KEY_WIDTH}}{text}, reported only (the {HOLD_LIMIT:.0f}% limit binds B0 and C0)")

# cell count of the whole design
if all(level in figures for level in LEVELS):
    total = sum(COPIES[level] * figures[level]["cells"] for level in LEVELS)
    parts = " + ".join(f"{COPIES[level]} x {figures[level]['cells']}" for level in LEVELS)
    print(f"info {'':<{KEY_WIDTH}}design: {total} cells ({parts}), {100.0 * total / CELL_ESTIMATE:.0f}% of the "
          f"estimate of {CELL_ESTIMATE}")
else:
    fail("the design's cells cannot be counted without every level")

# IR drop: the top's own plus the worst partition's
if all(level in figures and figures[level]["ir"] is not None for level in LEVELS):
    worst = max(PARTITIONS, key=lambda level: figures[level]["ir"])
    total = figures["rmi_top"]["ir"] + figures[worst]["ir"]
    judge("ir_drop", f"IR drop {total:.2f}% (rmi_top {figures['rmi_top']['ir']:.2f}% + {worst} "
          f"{figures[worst]['ir']:.2f}%), limit {IR_LIMIT:.0f}%", total <= IR_LIMIT)
else:
    missing = [level for level in LEVELS if level not in figures or figures[level]["ir"] is None]
    fail(f"IR drop not measured: no sign-off ir_drop_pct for {', '.join(missing)}")

# C0: cells by class at every level, the power of the whole design at the typical corner, and setup
# at the slow corner at every level and across the hierarchy
if arguments.revision == "C0":
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    import cell_kinds

    sizes = cell_kinds.kit_sizes(platform, root)
    for partition in PARTITIONS:
        sizes.update(cell_kinds.read_sizes(layout_build(partition) / partition / f"{partition}.lef"))
    classes = {}
    for level in LEVELS:
        path, stage = netlist_of(level)
        if path is None or stage == "placed":
            fail(f"{level}: no routed netlist in {layout_build(level) / level}")
            continue
        cells, area, _ = cell_kinds.count(path, level, sizes)
        classes[level] = (cells, area)
        standard_area = sum(area[kind] for kind, _, _ in cell_kinds.CLASSES)
        hold = 100.0 * area["hold"] / standard_area
        judge("hold_buffers", f"{level}: hold buffers {hold:.2f}% of cell area ({cells['hold']} cells), C0 limit "
              f"{C0_HOLD_LIMIT:.0f}%", hold <= C0_HOLD_LIMIT)
        ratio = cells["flop_inverter"] / cells["flop"]
        judge("flop_inverters", f"{level}: {cells['flop_inverter']} inverters on {cells['flop']} flip-flop outputs, "
              f"{ratio:.2f} a flip-flop, C0 limit {C0_INVERTERS_PER_FLOP:.2f}", ratio <= C0_INVERTERS_PER_FLOP)

    if len(classes) == len(LEVELS):
        repair = sum(cell_kinds.COPIES[level] * classes[level][0]["repair"] for level in LEVELS)
        judge("repair_buffers", f"design: {repair} repair buffers, C0 limit {C0_REPAIR_LIMIT}", repair <= C0_REPAIR_LIMIT)
        placed = sum(cell_kinds.COPIES[level] * cell_kinds.standard(classes[level][0]) for level in LEVELS)
        parts = " + ".join(f"{cell_kinds.COPIES[level]} x {cell_kinds.standard(classes[level][0])}" for level in LEVELS)
        judge("placed_cells", f"design: {placed} placed cells ({parts}), C0 limit {C0_CELL_LIMIT}",
              placed <= C0_CELL_LIMIT)

    report = signoff_build / "rmi_top_c0" / "report.json"
    power = json.loads(report.read_text()).get("figures", {}).get("power_mw") if report.exists() else None
    if power is None:
        fail(f"power not measured: no power_mw in {report}")
    else:
        judge("power", f"design: {power:.2f} mW at the typical corner, C0 limit {C0_POWER_LIMIT_MW} mW",
              power <= C0_POWER_LIMIT_MW)

    for level in LEVELS:
        report = signoff_build / f"{level}_c0" / "report.json"
        found = json.loads(report.read_text()).get("figures", {}) if report.exists() else {}
        slacks = [found.get(f"setup_slack_{mode}_SS_ns") for mode in ("func", "shift")]
        if None in slacks:
            fail(f"{level}: no setup slack at SS in {report}")
            continue
        slack = 1000.0 * min(slacks)
        judge("setup", f"{level}: setup slack at SS {slack:+.1f} ps, C0 limit +{C0_SETUP_LIMIT_PS:.0f} ps",
              slack >= C0_SETUP_LIMIT_PS)
    flat = checks_build / "flat" / "timing_SS_func.log"
    found = re.search(r"^(?:ok  |FAIL) setup worst slack (-?[\d.]+) ps", flat.read_text(), re.M) if flat.exists() else None
    if found is None:
        fail(f"flat setup slack at SS not measured: no setup line in {flat}")
    else:
        slack = float(found.group(1))
        judge("setup", f"flat hierarchy: setup slack at SS {slack:+.1f} ps, C0 limit +{C0_SETUP_LIMIT_PS:.0f} ps",
              slack >= C0_SETUP_LIMIT_PS)


# D0 and later: the worst slack of every level from sign-off's reports, in both modes, and of the flat
# hierarchy from the project's flat timing logs
def level_slack(level, check, corner):
    report, found = report_figures(level)
    slacks = [found.get(f"{check}_slack_{mode}_{corner}_ns") for mode in ("func", "shift")]
    if not report.exists():
        fail(f"{level}: no {check} slack at {corner}, since {report} is missing")
        return None
    if None in slacks:
        fail(f"{level}: no {check} slack at {corner} in {report}")
        return None
    return 1000.0 * min(slacks)


def flat_slack(check, corner):
    slacks = []
    for mode in ("func", "shift"):
        log = checks_build / "flat" / f"timing_{corner}_{mode}.log"
        found = re.search(rf"^(?:ok  |FAIL) {check} worst slack (-?[\d.]+) ps", log.read_text(), re.M) if log.exists() else None
        if found is None:
            fail(f"flat {check} slack at {corner} not measured: no {check} line in {log}")
            return None
        slacks.append(float(found.group(1)))
    return min(slacks)


def judge_slack(check, corner, where, slack, limit):
    if slack is not None:
        judge(check, f"{where}: {check} slack at {corner} {slack:+.1f} ps, {arguments.revision} limit {limit:+.0f} ps",
              slack >= limit)


def label(level):
    reused = os.environ.get(f"SIGNOFF_CONFIG_{level}")
    return f"{level} ({reused})" if reused else level


if arguments.revision in ("D0", "D1", "E0"):
    for level in LEVELS:
        judge_slack("setup", "SS", label(level), level_slack(level, "setup", "SS"), D0_SETUP_LIMIT_PS)
    judge_slack("setup", "SS", "flat hierarchy", flat_slack("setup", "SS"), D0_SETUP_LIMIT_PS)
    if arguments.revision in ("D1", "E0"):
        for level in LEVELS:
            judge_slack("hold", "FF", label(level), level_slack(level, "hold", "FF"), D0_HOLD_LIMIT_PS)
    judge_slack("hold", "FF", "flat hierarchy", flat_slack("hold", "FF"), D0_HOLD_LIMIT_PS)

if arguments.revision == "E0":
    report, found = report_figures("rmi_top")
    if found.get("power_mw") is not None:
        print(f"info {'':<{KEY_WIDTH}}design: {found['power_mw']:.2f} mW at the typical corner, reported only")

if arguments.revision == "D0":
    report, found = report_figures("rmi_top")
    power = found.get("power_mw")
    if not report.exists():
        fail(f"power not measured, since {report} is missing")
    elif power is None:
        fail(f"power not measured: no power_mw in {report}")
    else:
        judge("power", f"design: {power:.2f} mW at the typical corner, D0 limit {D0_POWER_LIMIT_MW} mW",
              power <= D0_POWER_LIMIT_MW)

    # cells by class against C0's routed layouts, spare cells included, reported only
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    import cell_kinds

    c0_build = pathlib.Path(os.environ.get("C0_BUILD") or root / "build/c0")
    counted = {}
    try:
        sizes = cell_kinds.kit_sizes(platform, root)
        for revision, build in (("C0", c0_build), ("D0", pnr_build)):
            revision_sizes = dict(sizes)
            for partition in PARTITIONS:
                revision_sizes.update(cell_kinds.read_sizes(build / partition / f"{partition}.lef"))
            for level in LEVELS:
                counted[revision, level] = cell_kinds.count(build / level / "final.v", level, revision_sizes)[0]
    except SystemExit as error:
        fail(f"cells by class not counted: {error.code}")
        finish()
    print(f"info {'':<{KEY_WIDTH}}routed cells by class, C0 ({c0_build}) / D0 ({pnr_build}), the design with four slices")
    print(f"     {'class':<40}" + "".join(f"{level:>20}" for level in LEVELS) + f"{'design':>20}")
    for kind, name, _ in cell_kinds.CLASSES + (("standard", "Standard cells, total", ""),):
        cells = {}
        for revision in ("C0", "D0"):
            for level in LEVELS:
                found = counted[revision, level]
                cells[revision, level] = cell_kinds.standard(found) if kind == "standard" else found[kind]
            cells[revision, "design"] = sum(cell_kinds.COPIES[level] * cells[revision, level] for level in LEVELS)
        print(f"     {name:<40}" + "".join(f"{cells['C0', column]:>9,} / {cells['D0', column]:>8,}"
                                         for column in LEVELS + ("design",)))

finish()
