import argparse
import collections
import csv
import pathlib
import re
import sys


def stop(message):
    sys.exit(f"eco_assign: {message}")


def read_table(path, columns):
    if not path.is_file():
        stop(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) in (None, "") for column in columns):
            stop(f"{path}:{number}: the line does not hold the columns {', '.join(columns)}")
    return rows


class Reach:
    def __init__(self, path):
        self.rules = collections.defaultdict(list)
        for row in read_table(path, ["kind", "pattern", "reach_um"]):
            if row["kind"] == "rule":
                continue
            if row["kind"] not in ("tap", "spare"):
                stop(f"{path}: kind {row['kind']} is none of tap, spare and rule")
            try:
                self.rules[row["kind"]].append((re.compile(row["pattern"]), float(row["reach_um"])))
            except (re.error, ValueError) as error:
                stop(f"{path}: {row['pattern']} {row['reach_um']}: {error}")

    def of(self, kind, master):
        for pattern, reach in self.rules[kind]:
            if pattern.search(master):
                return reach
        stop(f"no reach for the {kind} driver {master}")


# one output's cone in one mapping: its gates and nets, with every fixed pin placed
class Cone:
    def __init__(self, variant, output, rows, taps, load, reach):
        self.variant = variant
        self.output = output
        self.gates = [row["gate"] for row in rows]
        self.master = {row["gate"]: row["master"] for row in rows}
        self.depth = {row["gate"]: int(row["depth"]) for row in rows}
        self.rows = {row["gate"]: row for row in rows}
        nets = collections.defaultdict(lambda: {"driver": None, "fixed": [], "gates": []})
        for row in rows:
            for connection in row["pins"].split(","):
                pin, net = connection.split("=")
                nets[net]["gates"].append(row["gate"])
                if net == output:
                    continue
                if net in taps:
                    tap = taps[net]
                    nets[net]["driver"] = ("tap", reach.of("tap", tap["driver"]))
                    nets[net]["fixed"] = [(float(tap["x_um"]), float(tap["y_um"])),
                                          (float(tap["x0_um"]), float(tap["y0_um"])),
                                          (float(tap["x1_um"]), float(tap["y1_um"]))]
        drivers = {row["gate"]: row["driver_pin_net"] for row in rows}
        for gate, net in drivers.items():
            nets[net]["driver"] = ("gate", reach.of("spare", self.master[gate]))
        if output not in nets or nets[output]["driver"] is None:
            stop(f"{variant}: no gate drives {output}")
        nets[output]["fixed"] = [load]
        for net, entry in nets.items():
            if entry["driver"] is None:
                stop(f"{variant}: net {net} of {output} has no driver")
        self.nets = dict(nets)
        self.gate_nets = collections.defaultdict(list)
        for net, entry in self.nets.items():
            for gate in set(entry["gates"]):
                self.gate_nets[gate].append(net)


# a driver's reach is the wire at which its transition meets the limit, so beyond it every um costs
# in proportion to the limit over the reach: a weak driver's excess weighs more than a strong one's
def net_cost(points, reach):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    length = max(xs) - min(xs) + max(ys) - min(ys)
    excess = max(0.0, length - reach)
    weighted = excess * 30.0 / reach
    return length + 50.0 * weighted + 5.0 * weighted * weighted, length, excess


def cone_cost(cone, place, nets=None):
    total = 0.0
    for net in nets if nets is not None else cone.nets:
        entry = cone.nets[net]
        points = entry["fixed"] + [place[gate] for gate in entry["gates"] if gate in place]
        if len(points) > 1:
            total += net_cost(points, entry["driver"][1])[0]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--reach", type=pathlib.Path, required=True)
    parser.add_argument("--search-um", type=float, default=60.0)
    arguments = parser.parse_args()
    patch = arguments.patch
    reach = Reach(arguments.reach)

    variant_rows = read_table(patch / "variants.tsv", ["variant", "output", "gate", "master", "pins", "depth"])
    if not variant_rows:
        for name, header in (("gates.tsv", "gate\tmaster\tpins\tdepth\treaches"), ("outputs.tsv", "port\tnet"),
                             ("assign.tsv", "gate\tspare\tdistance_um")):
            (patch / name).write_text(header + "\n")
        (patch / "assign.rpt").write_text("no patch\n")
        print("eco_assign: no patch")
        return
    loads = {row["port"]: (float(row["x_um"]), float(row["y_um"]))
             for row in read_table(patch / "loads.tsv", ["port", "x_um", "y_um"])}
    taps = {row["port"]: row for row in read_table(patch / "taps.tsv",
                                                    ["port", "net", "sense", "x_um", "y_um", "driver",
                                                     "x0_um", "y0_um", "x1_um", "y1_um"])}
    spares = {}
    by_master = collections.defaultdict(list)
    for row in read_table(patch / "spare_places.tsv", ["spare", "master", "x_um", "y_um"]):
        spares[row["spare"]] = (row["master"], float(row["x_um"]), float(row["y_um"]))
        by_master[row["master"]].append(row["spare"])

    # the cones, each with the net that each gate drives: a gate's output pin is the one whose net
    # no other gate of the cone drives and that is a gate input, a tap or the output
    grouped = collections.defaultdict(list)
    for row in variant_rows:
        grouped[row["variant"], row["output"]].append(row)
    cones = collections.defaultdict(list)
    for (variant, output), rows in sorted(grouped.items()):
        if output not in loads:
            stop(f"output {output} has no register place")
        read = collections.Counter()
        for row in rows:
            for connection in row["pins"].split(","):
                read[connection.split("=")[1]] += 1
        for row in rows:
            pins = dict(connection.split("=") for connection in row["pins"].split(","))
            candidates = [net for pin, net in pins.items() if re.fullmatch(r"[YQ]N?|CON|SN", pin)]
            if len(candidates) != 1:
                stop(f"{variant}: gate {row['gate']} ({row['master']}) has no single output pin")
            row["driver_pin_net"] = candidates[0]
        cones[output].append(Cone(variant, output, rows, taps, loads[output], reach))
    outputs = sorted(cones, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])

    # each gate costs as much as this much wire, so that of two equal placements the one that leaves
    # more spares wins
    gate_cost = 4.0

    def place_cone(cone, penalty, search):
        place = {}
        chosen = {}
        target = loads[cone.output]
        candidates = {}
        for gate in cone.gates:
            candidates[gate] = [spare for spare in by_master[cone.master[gate]]
                                if abs(spares[spare][1] - target[0]) + abs(spares[spare][2] - target[1]) <= search]
            if not candidates[gate]:
                return None
        for gate in sorted(cone.gates, key=lambda name: cone.depth[name]):
            best = None
            for spare in candidates[gate]:
                if spare in chosen.values():
                    continue
                place[gate] = spares[spare][1:]
                cost = cone_cost(cone, place, cone.gate_nets[gate]) + penalty(spare)
                if best is None or cost < best[0]:
                    best = (cost, spare)
            if best is None:
                return None
            place[gate] = spares[best[1]][1:]
            chosen[gate] = best[1]
        for _ in range(2):
            moved = False
            for gate in cone.gates:
                current = cone_cost(cone, place, cone.gate_nets[gate]) + penalty(chosen[gate])
                for spare in candidates[gate]:
                    if spare in chosen.values():
                        continue
                    home = place[gate]
                    place[gate] = spares[spare][1:]
                    cost = cone_cost(cone, place, cone.gate_nets[gate]) + penalty(spare)
                    if cost < current - 1e-9:
                        current = cost
                        chosen[gate] = spare
                        moved = True
                    else:
                        place[gate] = home
            if not moved:
                break
        wire = cone_cost(cone, place) + gate_cost * len(cone.gates)
        return wire + sum(penalty(spare) for spare in chosen.values()), chosen, wire

    # negotiated placement: every cone takes the spares that suit it best, paying for those that
    # other cones hold now and for those that were contested in earlier rounds, until none is shared
    occupancy = collections.Counter()
    history = collections.Counter()
    solution = {}
    present = 10.0

    def penalty_for(output):
        own = set(solution[output][1].values()) if output in solution else set()

        def penalty(spare):
            others = occupancy[spare] - (1 if spare in own else 0)
            return history[spare] + present * others
        return penalty

    kept = {output: cones[output] for output in outputs}
    for round_number in range(1, 41):
        for output in sorted(outputs, key=lambda name: -(solution[name][2] if name in solution else 0)):
            penalty = penalty_for(output)
            if output in solution:
                for spare in solution[output][1].values():
                    occupancy[spare] -= 1
            best = None
            results = []
            for search in (arguments.search_um, float("inf")):
                for cone in kept[output]:
                    result = place_cone(cone, lambda spare: history[spare] + present * occupancy[spare], search)
                    if result is not None:
                        results.append((result[0], cone, result))
                if results:
                    break
            if not results:
                stop(f"no spares for the cone of {output}")
            results.sort(key=lambda item: item[0])
            if round_number == 1:
                kept[output] = [cone for _, cone, _ in results[:10]]
            cost, cone, result = results[0]
            solution[output] = (cone, result[1], result[2])
            for spare in result[1].values():
                occupancy[spare] += 1
        shared = [spare for spare, count in occupancy.items() if count > 1]
        wire = sum(entry[2] for entry in solution.values())
        print(f"eco_assign: round {round_number}, cost {wire:.1f}, {len(shared)} spares shared")
        if not shared:
            break
        for spare in shared:
            history[spare] += 5.0 * (occupancy[spare] - 1)
        present *= 1.3

    # the cones that still share a spare are placed again, one at a time, on free spares alone
    for output in sorted(outputs, key=lambda name: -solution[name][2]):
        if all(occupancy[spare] == 1 for spare in solution[output][1].values()):
            continue
        for spare in solution[output][1].values():
            occupancy[spare] -= 1
        best = None
        for cone in cones[output]:
            result = place_cone(cone, lambda spare: float("inf") if occupancy[spare] else history[spare], float("inf"))
            if result is not None and result[0] < float("inf") and (best is None or result[0] < best[0]):
                best = (result[0], cone, result)
        if best is None:
            stop(f"no free spares for the cone of {output}")
        solution[output] = (best[1], best[2][1], best[2][2])
        for spare in best[2][1].values():
            occupancy[spare] += 1
        print(f"eco_assign: {output} placed again on free spares, cost {best[2][2]:.1f}")
    if any(count > 1 for count in occupancy.values()):
        stop("the cones still share spares")

    # the dearest cones then try each neighbour's spares: both are taken up, the dear one placed
    # first, and the pair kept where the two together cost less
    def place_free(output, exclude=()):
        best = None
        for cone in cones[output]:
            result = place_cone(cone, lambda spare: float("inf") if occupancy[spare] or spare in exclude
                                else 0.0, float("inf"))
            if result is not None and result[0] < float("inf") and (best is None or result[0] < best[0]):
                best = (result[0], cone, result)
        return best

    def lift(output):
        for spare in solution[output][1].values():
            occupancy[spare] -= 1

    def settle(output, entry):
        solution[output] = entry
        for spare in entry[1].values():
            occupancy[spare] += 1

    for _ in range(3):
        changed = 0
        for output in sorted(outputs, key=lambda name: -solution[name][2])[:12]:
            x, y = loads[output]
            neighbours = sorted((other for other in outputs if other != output),
                                key=lambda other: abs(loads[other][0] - x) + abs(loads[other][1] - y))[:8]
            for other in neighbours:
                before = solution[output][2] + solution[other][2]
                saved = (solution[output], solution[other])
                lift(output)
                lift(other)
                first = place_free(output)
                if first is None:
                    settle(output, saved[0])
                    settle(other, saved[1])
                    continue
                settle(output, (first[1], first[2][1], first[2][2]))
                second = place_free(other)
                if second is not None and first[2][2] + second[2][2] < before - 1e-6:
                    settle(other, (second[1], second[2][1], second[2][2]))
                    changed += 1
                else:
                    lift(output)
                    settle(output, saved[0])
                    settle(other, saved[1])
        print(f"eco_assign: pairs placed again: {changed}, cost {sum(entry[2] for entry in solution.values()):.1f}")
        if changed == 0:
            break
    solution = {output: (entry[2], entry[0], entry[1]) for output, entry in solution.items()}

    # the nets as placed, against the reach of their drivers
    lines = []
    over = []
    usage = collections.Counter()
    variants = collections.Counter()
    longest = 0.0
    for output in outputs:
        _, cone, chosen = solution[output]
        variants[cone.variant] += 1
        where = {gate: spares[spare][1:] for gate, spare in chosen.items()}
        for gate, spare in chosen.items():
            usage[spares[spare][0]] += 1
        for net, entry in cone.nets.items():
            points = entry["fixed"] + [where[gate] for gate in entry["gates"]]
            _, length, excess = net_cost(points, entry["driver"][1])
            longest = max(longest, length)
            if excess > 0:
                over.append((excess, output, net, length, entry["driver"][1]))
    lines.append(f"cones: {len(outputs)}, gates: {sum(usage.values())}")
    lines.append("cones by mapping: " + ", ".join(f"{name} {count}" for name, count in sorted(variants.items())))
    lines.append("spares by master (used of free): " + ", ".join(
        f"{master} {usage[master]} of {len(by_master[master])}" for master in sorted(usage)))
    lines.append(f"longest patch net, as half perimeter: {longest:.1f} um")
    lines.append(f"nets beyond their driver's reach: {len(over)}")
    for excess, output, net, length, limit in sorted(over, reverse=True)[:20]:
        lines.append(f"  {output} {net}: {length:.1f} um, reach {limit:.0f} um")
    (patch / "assign.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"eco_assign: {line}" for line in lines))

    with open(patch / "gates.tsv", "w") as gates, open(patch / "assign.tsv", "w") as assign:
        gates.write("gate\tmaster\tpins\tdepth\treaches\n")
        assign.write("gate\tspare\tdistance_um\n")
        for output in outputs:
            _, cone, chosen = solution[output]
            x, y = loads[output]
            for gate in sorted(cone.gates, key=lambda name: cone.depth[name]):
                row = cone.rows[gate]
                gates.write(f"{gate}\t{row['master']}\t{row['pins']}\t{row['depth']}\t{output}\n")
                _, spare_x, spare_y = spares[chosen[gate]]
                assign.write(f"{gate}\t{chosen[gate]}\t{abs(spare_x - x) + abs(spare_y - y):.2f}\n")
    with open(patch / "outputs.tsv", "w") as handle:
        handle.write("port\tnet\n")
        for output in outputs:
            handle.write(f"{output}\t{output}\n")


if __name__ == "__main__":
    main()
