import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "VOLTAGE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SHOWN = 10


class DefError(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= SHOWN:
        print(f"FAIL {message}")


def finish():
    if len(failures) > SHOWN:
        print(f"... and {len(failures) - SHOWN} more")
    if failures:
        print(f"b0_freeze: {len(failures)} miss(es)")
        sys.exit(1)
    print("b0_freeze: pass")
    sys.exit(0)


def stop(message):
    fail(message)
    finish()


def block_masters(paths):
    """Names of the LEF macros of CLASS BLOCK (any BLOCK subclass)."""
    masters = set()
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"missing or empty LEF {path}")
        macro = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(macro)
                elif macro and len(words) == 2 and words == ["END", macro]:
                    macro = None
    return masters


# ---------------------------------------------------------------- DEF reading


def statements(lines, section, path):
    """Token lists of the statements of a section, up to its END line."""
    tokens = []
    for number, line in lines:
        stripped = line.strip()
        if stripped == f"END {section}":
            if tokens:
                raise DefError(f"{path}:{number}: unterminated statement before END {section}")
            return
        for token in TOKEN.findall(line):
            if token == ";":
                if tokens:
                    yield number, tokens
                tokens = []
            else:
                tokens.append(token)
    raise DefError(f"{path}: no END {section}")


def point(tokens, i, previous, where):
    """A routing point ( x y [ext] ) at tokens[i]; '*' repeats the previous coordinate."""
    try:
        close = tokens.index(")", i)
    except ValueError:
        raise DefError(f"{where}: unclosed point")
    fields = tokens[i + 1:close]
    if len(fields) not in (2, 3):
        raise DefError(f"{where}: bad point {' '.join(tokens[i:close + 1])}")
    values = []
    for k, field in enumerate(fields[:2]):
        if field == "*":
            if previous is None:
                raise DefError(f"{where}: '*' in the first point")
            values.append(previous[k])
        else:
            try:
                values.append(int(field))
            except ValueError:
                raise DefError(f"{where}: bad coordinate {field}")
    ext = fields[2] if len(fields) == 3 else None
    return (values[0], values[1], ext), close + 1


def wiring(tokens, i, shapes, where):
    """One ROUTED/FIXED/COVER/SHIELD statement with its NEW parts; returns the index after it."""
    n = len(tokens)
    while True:
        if i + 1 >= n:
            raise DefError(f"{where}: wiring without layer and width")
        layer, width = tokens[i], tokens[i + 1]
        i += 2
        shape = style = None
        while i + 2 < n and tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
            if tokens[i + 1] == "SHAPE":
                shape = tokens[i + 2]
            else:
                style = tokens[i + 2]
            i += 3
        run, current, mask, via_seen, on = [], None, None, False, layer
        while i < n and tokens[i] not in ("+", "NEW"):
            token = tokens[i]
            if token == "MASK":
                mask = tokens[i + 1]
                i += 2
            elif token == "(":
                current, i = point(tokens, i, current, where)
                run.append((current, mask))
                mask = None
            else:
                via, i = token, i + 1
                orient = repeat = None
                if i < n and tokens[i] in ORIENTS:
                    orient, i = tokens[i], i + 1
                if i < n and tokens[i] == "DO":
                    if i + 6 >= n or tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        raise DefError(f"{where}: bad via array after {via}")
                    repeat = tuple(tokens[i + 1:i + 7:2] + tokens[i + 6:i + 7])
                    i += 7
                if current is None:
                    raise DefError(f"{where}: via {via} before any point")
                segments(run, on, width, shape, style, shapes)
                shapes.append(("via", via, current[0], current[1], orient, repeat, mask, shape))
                run, on, mask, via_seen = [(current, None)], f"{layer}>{via}", None, True
        if not run:
            raise DefError(f"{where}: wiring on {layer} without points")
        if len(run) == 1 and not via_seen:
            shapes.append(("wire", layer, width, shape, style, run[0]))
        else:
            segments(run, on, width, shape, style, shapes)
        if i < n and tokens[i] == "NEW":
            i += 1
            continue
        return i


def segments(run, layer, width, shape, style, shapes):
    """The straight pieces between consecutive points, each with its ends in a fixed order."""
    for (a, _), (b, mask) in zip(run, run[1:]):
        ends = tuple(sorted((a, b), key=lambda p: (p[0], p[1], p[2] or "")))
        shapes.append(("wire", layer, width, shape, style, mask, ends))


def special_net(tokens, where):
    """Name, USE and shapes of one SPECIALNETS statement."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"{where}: statement does not start with '- name'")
    name, use, shapes = tokens[1], None, []
    i, n = 2, len(tokens)
    while i < n and tokens[i] == "(":  # connections, not compared
        try:
            i = tokens.index(")", i) + 1
        except ValueError:
            raise DefError(f"{where}: unclosed connection")
    while i < n:
        if tokens[i] != "+" or i + 1 >= n:
            raise DefError(f"{where}: expected '+' at '{' '.join(tokens[i:i + 4])}'")
        keyword, i = tokens[i + 1], i + 2
        if keyword in WIRINGS:
            if keyword == "SHIELD":
                i += 1
            i = wiring(tokens, i, shapes, where)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            first, i = tokens[i], i + 1
            mask = None
            if i + 1 < n and tokens[i] == "+" and tokens[i + 1] == "MASK":
                mask, i = tokens[i + 2], i + 3
            orient = None
            if keyword == "VIA" and i < n and tokens[i] in ORIENTS:
                orient, i = tokens[i], i + 1
            points, previous = [], None
            while i < n and tokens[i] == "(":
                previous, i = point(tokens, i, previous, where)
                points.append(previous[:2])
            if keyword == "RECT":
                if len(points) != 2:
                    raise DefError(f"{where}: RECT without two points")
                (x1, y1), (x2, y2) = points
                shapes.append(("rect", first, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON":
                shapes.append(("polygon", first, mask, tuple(points)))
            else:
                for x, y in points:
                    shapes.append(("via", first, x, y, orient, None, mask, None))
        elif keyword in NET_ATTRIBUTES:
            values = []
            while i < n and tokens[i] != "+":
                values.append(tokens[i])
                i += 1
            if keyword == "USE":
                use = values[0] if values else None
        else:
            raise DefError(f"{where}: unknown attribute + {keyword} of {name}")
    return name, use, shapes


def read_def(path, masters):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    if os.path.getsize(path) == 0:
        stop(f"empty {path}")
    layout = {"path": path, "design": None, "macros": {}, "components": 0, "vias": {},
              "nets": {}, "specialnets": 0, "sections": set(), "end": False}
    with open(path, errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                layout["end"] = True
                break
            elif keyword in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: bad section header: {line.strip()}")
                declared = int(words[1])
                count = 0
                layout["sections"].add(keyword)
                for where, tokens in statements(lines, keyword, path):
                    count += 1
                    where = f"{path}:{where}"
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise DefError(f"{where}: statement does not start with '- name'")
                    if keyword == "VIAS":
                        layout["vias"][tokens[1]] = " ".join(tokens[2:])
                    elif keyword == "COMPONENTS":
                        if len(tokens) < 3:
                            raise DefError(f"{where}: component without master")
                        if tokens[2] in masters:
                            layout["macros"][tokens[1]] = placement(tokens, where)
                    else:
                        name, use, shapes = special_net(tokens, where)
                        layout["nets"][name] = (use, shapes)
                if count != declared:
                    raise DefError(f"{path}: {keyword} declares {declared} statements, holds {count}")
                if keyword != "VIAS":
                    layout[keyword.lower()] = count
            elif keyword in ("NETS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "GROUPS", "REGIONS",
                             "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS"):
                # stream past a section that the check does not need
                end = f"END {keyword}"
                for number, line in lines:
                    if line.startswith("END") and line.strip() == end:
                        break
                else:
                    raise DefError(f"{path}: no {end}")
    if not layout["end"]:
        raise DefError(f"{path}: no END DESIGN (truncated?)")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in layout["sections"]:
            raise DefError(f"{path}: no {section} section")
    return layout


def placement(tokens, where):
    """(master, status, x, y, orientation) of a component."""
    status = x = y = orient = None
    i = 3
    while i < len(tokens):
        if tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] in PLACEMENTS:
            status = tokens[i + 1]
            if status != "UNPLACED":
                if tokens[i + 2:i + 3] != ["("] or tokens[i + 5:i + 6] != [")"] or i + 6 >= len(tokens):
                    raise DefError(f"{where}: bad placement of {tokens[1]}")
                x, y, orient = int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]
            break
        i += 1
    if status is None:
        raise DefError(f"{where}: no placement status for {tokens[1]}")
    return (tokens[2], status, x, y, orient)


# ---------------------------------------------------------------- comparison


def describe(shape):
    kind = shape[0]
    if kind == "via":
        _, via, x, y, orient, repeat, mask, form = shape
        extra = "".join(f" {v}" for v in (orient, form) if v) + (f" DO {repeat}" if repeat else "")
        return f"via {via} at ({x} {y}){extra}"
    if kind == "wire" and len(shape) == 7:
        _, layer, width, form, style, mask, (a, b) = shape
        return f"wire {layer} width {width} {form or ''} ({a[0]} {a[1]}) to ({b[0]} {b[1]})"
    return " ".join(str(v) for v in shape)


def supply(layout):
    return {name: shapes for name, (use, shapes) in layout["nets"].items() if use in ("POWER", "GROUND")}


def count(shapes):
    kinds = collections.Counter("via" if s[0] == "via" else "wire" if s[0] == "wire" else "other" for s in shapes)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="B0 keeps A0's macros and power grid")
    parser.add_argument("a0")
    parser.add_argument("b0")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose CLASS BLOCK macros are the macros")
    parser.add_argument("--macros", type=int, help="number of macro instances the level holds")
    parser.add_argument("--level", help="the level's name, checked against DESIGN")
    arguments = parser.parse_args()

    masters = block_masters(arguments.lef)
    print(f"block masters: {', '.join(sorted(masters)) or 'none'}")
    layouts = {}
    for revision, path in (("A0", arguments.a0), ("B0", arguments.b0)):
        try:
            layouts[revision] = read_def(path, masters)
        except DefError as error:
            stop(f"cannot read {revision}: {error}")
        except (OSError, UnicodeError, ValueError, IndexError) as error:
            stop(f"cannot read {revision} {path}: {error}")
        layout = layouts[revision]
        print(f"{revision} {path}: design {layout['design']}, {layout['components']} components, "
              f"{len(layout['macros'])} macros, {layout['specialnets']} special nets")
        if arguments.level and layout["design"] != arguments.level:
            fail(f"{revision} is design {layout['design']}, not {arguments.level}")
        if layout["specialnets"] == 0:
            fail(f"{revision}: empty SPECIALNETS section")
    a0, b0 = layouts["A0"], layouts["B0"]

    # macros
    if arguments.macros is not None and len(a0["macros"]) != arguments.macros:
        fail(f"A0 holds {len(a0['macros'])} macros, the level has {arguments.macros}")
    kinds = collections.Counter(m[0] for m in a0["macros"].values())
    print(f"macros: {len(a0['macros'])} in A0 ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items())) or 'none'}), "
          f"{len(b0['macros'])} in B0")
    for name in sorted(set(a0["macros"]) | set(b0["macros"])):
        old, new = a0["macros"].get(name), b0["macros"].get(name)
        if old is None:
            fail(f"macro {name} {new[0]} is in B0 only")
        elif new is None:
            fail(f"macro {name} {old[0]} is missing in B0")
        elif old != new:
            fail(f"macro {name} ({old[0]}) moved: A0 {old[0]} {old[1]} ({old[2]} {old[3]}) {old[4]}, "
                 f"B0 {new[0]} {new[1]} ({new[2]} {new[3]}) {new[4]}")

    # supply nets
    nets = {"A0": supply(a0), "B0": supply(b0)}
    if not nets["A0"]:
        fail("A0 has no supply net (USE POWER or GROUND) in SPECIALNETS")
    used_vias = set()
    for name in sorted(set(nets["A0"]) | set(nets["B0"])):
        if name not in nets["B0"]:
            fail(f"supply net {name} is missing in B0")
            continue
        if name not in nets["A0"]:
            fail(f"supply net {name} is in B0 only")
            continue
        old, new = collections.Counter(nets["A0"][name]), collections.Counter(nets["B0"][name])
        a, b = count(nets["A0"][name]), count(nets["B0"][name])
        other = f", {a['other']} and {b['other']} other shapes" if a["other"] or b["other"] else ""
        print(f"{name} ({a0['nets'][name][0]}): A0 {a['wire']} wire segments and {a['via']} vias, "
              f"B0 {b['wire']} wire segments and {b['via']} vias{other}")
        if a["wire"] + a["via"] + a["other"] == 0:
            fail(f"supply net {name} has no routing in A0")
        for shape in sorted((old - new).elements(), key=str):
            fail(f"{name}: {describe(shape)} of A0 is missing in B0")
        for shape in sorted((new - old).elements(), key=str):
            fail(f"{name}: {describe(shape)} is in B0 only")
        used_vias |= {s[1] for s in old + new if s[0] == "via"}
    changed = [via for via in sorted(used_vias) if a0["vias"].get(via) != b0["vias"].get(via)]
    defined = sum(1 for via in used_vias if via in a0["vias"])
    print(f"vias: {len(used_vias)} used by the supply nets, {defined} defined in the DEF, compared")
    for via in changed:
        fail(f"via {via} is defined differently: A0 '{a0['vias'].get(via)}', B0 '{b0['vias'].get(via)}'")
    finish()


if __name__ == "__main__":
    main()
