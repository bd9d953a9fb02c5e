import argparse
import collections
import csv
import pathlib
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


# a matching of every gate to a spare within reach, by Hopcroft and Karp
def match(gates, reach):
    pair_gate = {}
    pair_spare = {}

    def layers():
        queue = collections.deque()
        level = {}
        for gate in gates:
            if gate not in pair_gate:
                level[gate] = 0
                queue.append(gate)
        found = False
        while queue:
            gate = queue.popleft()
            for spare in reach[gate]:
                other = pair_spare.get(spare)
                if other is None:
                    found = True
                elif other not in level:
                    level[other] = level[gate] + 1
                    queue.append(other)
        return found, level

    def augment(gate, level):
        stack = [(gate, iter(reach[gate]))]
        path = []
        while stack:
            current, spares_left = stack[-1]
            advanced = False
            for spare in spares_left:
                other = pair_spare.get(spare)
                if other is None:
                    path.append((current, spare))
                    for matched_gate, matched_spare in path:
                        pair_gate[matched_gate] = matched_spare
                        pair_spare[matched_spare] = matched_gate
                    return True
                if level.get(other) == level[current] + 1:
                    path.append((current, spare))
                    stack.append((other, iter(reach[other])))
                    advanced = True
                    break
            if not advanced:
                level[current] = None
                stack.pop()
                if path:
                    path.pop()
        return False

    while True:
        found, level = layers()
        if not found:
            break
        progress = False
        for gate in gates:
            if gate not in pair_gate and augment(gate, level):
                progress = True
        if not progress:
            break
    return pair_gate if len(pair_gate) == len(gates) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    patch = arguments.patch

    gates = read_table(patch / "gates.tsv", ["gate", "master", "pins", "depth", "reaches"])
    loads = {row["port"]: (float(row["x_um"]), float(row["y_um"]))
             for row in read_table(patch / "loads.tsv", ["port", "x_um", "y_um"])}
    spares = collections.defaultdict(list)
    for row in read_table(patch / "spare_places.tsv", ["spare", "master", "x_um", "y_um"]):
        spares[row["master"]].append((row["spare"], float(row["x_um"]), float(row["y_um"])))

    # each gate aims for the mean place of the registers that it feeds
    targets = {}
    by_master = collections.defaultdict(list)
    for row in gates:
        places = []
        for port in row["reaches"].split(","):
            if port not in loads:
                stop(f"gate {row['gate']} feeds {port}, whose register has no place")
            places.append(loads[port])
        targets[row["gate"]] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        by_master[row["master"]].append(row["gate"])

    taps = {row["port"]: row for row in read_table(patch / "taps.tsv", ["port", "net", "sense", "x_um", "y_um"])}
    outputs = read_table(patch / "outputs.tsv", ["port", "net"])
    masters_of = {spare: master for master, listed in spares.items() for spare, _, _ in listed}
    limits = {}
    places = {}

    # per master: the least reach at which every gate finds its own spare, then shorter pairs by
    # swaps within that reach
    chosen = {}
    for master, names in sorted(by_master.items()):
        candidates = spares.get(master, [])
        if len(candidates) < len(names):
            stop(f"{len(names)} gates of {master} and {len(candidates)} free spares")
        distance = {}
        for gate in names:
            x, y = targets[gate]
            for spare, spare_x, spare_y in candidates:
                distance[gate, spare] = abs(spare_x - x) + abs(spare_y - y)
        steps = sorted(set(distance.values()))
        low, high = 0, len(steps) - 1
        best = None
        while low <= high:
            middle = (low + high) // 2
            limit = steps[middle]
            reach = {gate: [spare for spare, _, _ in sorted(candidates, key=lambda item: distance[gate, item[0]])
                            if distance[gate, spare] <= limit] for gate in names}
            found = match(names, reach)
            if found is None:
                low = middle + 1
            else:
                best = (limit, found)
                high = middle - 1
        if best is None:
            stop(f"no matching of the {master} gates")
        limit, found = best
        taken = set(found.values())
        improved = True
        while improved:
            improved = False
            for gate in names:
                for spare, _, _ in candidates:
                    if spare not in taken and distance[gate, spare] < distance[gate, found[gate]]:
                        taken.discard(found[gate])
                        found[gate] = spare
                        taken.add(spare)
                        improved = True
            for first in names:
                for second in names:
                    one, two = found[first], found[second]
                    if first >= second or max(distance[first, two], distance[second, one]) > limit:
                        continue
                    swapped = distance[first, two] + distance[second, one]
                    if swapped < distance[first, one] + distance[second, two] - 1e-9:
                        found[first], found[second] = two, one
                        improved = True
        for gate in names:
            chosen[gate] = found[gate]
        limits[master] = limit
        places.update({spare: (x, y) for spare, x, y in candidates})
        print(f"eco_assign: {master}: {len(names)} gates on {len(candidates)} spares, within {limit:.2f} um")

    # the gates of one cone then draw together: a gate moves to another spare of its master within
    # that master's reach, or swaps with the gate there, wherever the nets' half perimeters shrink
    nets = collections.defaultdict(list)
    for row in gates:
        for connection in row["pins"].split(","):
            pin, net = connection.split("=")
            nets[net].append(row["gate"])
    fixed = collections.defaultdict(list)
    for port, row in taps.items():
        fixed[port].append((float(row["x_um"]), float(row["y_um"])))
    for row in outputs:
        fixed[row["net"]].append(loads[row["port"]])
    gate_nets = collections.defaultdict(set)
    for net, members in nets.items():
        for gate in members:
            gate_nets[gate].add(net)

    def length(net):
        points = fixed[net] + [places[chosen[gate]] for gate in nets[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    before = sum(length(net) for net in nets)
    owner = {spare: gate for gate, spare in chosen.items()}
    for _ in range(20):
        improved = False
        for row in gates:
            gate = row["gate"]
            x, y = targets[gate]
            for spare, (spare_x, spare_y) in places.items():
                if spare == chosen[gate] or masters_of[spare] != row["master"]:
                    continue
                if abs(spare_x - x) + abs(spare_y - y) > limits[row["master"]]:
                    continue
                other = owner.get(spare)
                if other is not None:
                    other_x, other_y = targets[other]
                    home_x, home_y = places[chosen[gate]]
                    if abs(home_x - other_x) + abs(home_y - other_y) > limits[row["master"]]:
                        continue
                touched = gate_nets[gate] | (gate_nets[other] if other else set())
                old = sum(length(net) for net in touched)
                home = chosen[gate]
                chosen[gate] = spare
                if other is not None:
                    chosen[other] = home
                if sum(length(net) for net in touched) < old - 1e-6:
                    owner[spare] = gate
                    if other is not None:
                        owner[home] = other
                    else:
                        del owner[home]
                    improved = True
                else:
                    chosen[gate] = home
                    if other is not None:
                        chosen[other] = spare
        if not improved:
            break
    after = sum(length(net) for net in nets)
    print(f"eco_assign: half perimeters of the patch nets {before:.1f} um, {after:.1f} um once the cones draw together")

    with open(patch / "assign.tsv", "w") as handle:
        handle.write("gate\tspare\tdistance_um\n")
        for row in gates:
            spare = chosen[row["gate"]]
            x, y = targets[row["gate"]]
            gap = abs(places[spare][0] - x) + abs(places[spare][1] - y)
            handle.write(f"{row['gate']}\t{spare}\t{gap:.2f}\n")


if __name__ == "__main__":
    main()
