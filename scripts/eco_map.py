import argparse
import collections
import csv
import pathlib
import re
import shlex
import subprocess
import sys

import eco_cones


def stop(message):
    sys.exit(f"eco_map: {message}")


def read_table(path, columns):
    if not path.is_file():
        stop(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) is None for column in columns):
            stop(f"{path}:{number}: the line does not hold the columns {', '.join(columns)}")
    return rows


# the patch's inputs as the taps carry them: an inverted tap is inverted back in front of the logic
def write_wrapper(path, module, ports, senses):
    inputs = [row["port"] for row in ports if row["direction"] == "input"]
    outputs = [row["port"] for row in ports if row["direction"] == "output"]
    connections = [f".{port}({'~' if senses[port] < 0 else ''}{port})" for port in inputs]
    connections += [f".{port}({port})" for port in outputs]
    lines = [f"module {module}_taps ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines.append(f"  {module} patch ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def map_once(arguments, folder, masters, sources):
    folder.mkdir(parents=True, exist_ok=True)
    command = shlex.split(arguments.synth) + [f"{arguments.module}_taps", str(folder), " ".join(masters)]
    command += [str(source) for source in sources]
    with open(folder / "map.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (folder / "mapped.v").is_file():
        return None
    return folder / "mapped.v"


def count_masters(netlist, allowed):
    counts = collections.Counter(master for _, master, _ in netlist.instances)
    foreign = set(counts) - set(allowed)
    if foreign:
        stop(f"{netlist.path} uses {', '.join(sorted(foreign))}, which are no free spares")
    return counts


def shortage(counts, free):
    return {master: count - free[master] for master, count in counts.items() if count > free[master]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--max-drops", type=int, default=3)
    arguments = parser.parse_args()
    patch = arguments.patch

    ports = read_table(patch / "patch_ports.tsv", ["port", "direction", "kind", "name", "pin", "reaches"])
    outputs = [row["port"] for row in ports if row["direction"] == "output"]
    report = []
    if not outputs:
        (patch / "gates.tsv").write_text("gate\tmaster\tpins\tdepth\treaches\n")
        (patch / "outputs.tsv").write_text("port\tnet\n")
        (patch / "map.rpt").write_text("no register changes, no patch\n")
        print("eco_map: no register changes, no patch")
        return

    taps = {row["port"]: row for row in read_table(patch / "taps.tsv", ["port", "net", "sense", "distance_um"])}
    senses = {}
    for row in ports:
        if row["direction"] != "input":
            continue
        if row["port"] not in taps or taps[row["port"]]["sense"] not in ("+", "-"):
            stop(f"no tap of known sense for patch input {row['port']}")
        senses[row["port"]] = 1 if taps[row["port"]]["sense"] == "+" else -1
    free = collections.Counter()
    for row in read_table(patch / "spares.tsv", ["master", "free"]):
        free[row["master"]] = int(row["free"])

    cells = {}
    for path in arguments.liberty:
        cells.update(eco_cones.read_liberty(path))
    masters = sorted(master for master, count in free.items()
                     if count > 0 and master in cells and not cells[master].sequential)
    if not masters:
        stop("the level holds no free spare gate")
    wrapper = patch / "patch_taps.v"
    write_wrapper(wrapper, arguments.module, ports, senses)
    sources = [patch / "patch_logic.v", wrapper]

    # map on every master the level holds. Where one runs short, map again without one of the masters
    # that the mapping used, then without two, and so on, one round further than the first that
    # fits. Of the mappings that fit, the one that takes the smallest share of any master's spares is
    # kept, since a master used up leaves the last gates far from their registers
    attempt = 0
    tried = set()
    round_sets = [tuple(masters)]
    fitting = []
    last_round = arguments.max_drops
    for drops in range(arguments.max_drops + 1):
        next_sets = []
        for trial in round_sets:
            if trial in tried:
                continue
            tried.add(trial)
            left_out = sorted(set(masters) - set(trial))
            label = f"map {attempt}" + (f" without {', '.join(left_out)}" if left_out else f" on {len(trial)} masters")
            folder = patch / f"map_{attempt}"
            mapped = map_once(arguments, folder, list(trial), sources)
            attempt += 1
            if mapped is None:
                report.append(f"{label}: no mapping")
                continue
            counts = count_masters(eco_cones.Netlist(mapped, f"{arguments.module}_taps"), trial)
            short = shortage(counts, free)
            share = max(count / free[master] for master, count in counts.items())
            report.append(f"{label}: {sum(counts.values())} gates, at most {share:.0%} of a master's spares" + (
                ", short of " + ", ".join(f"{master} {count}" for master, count in sorted(short.items()))
                if short else ""))
            if not short:
                fitting.append((share, sum(counts.values()), attempt, trial, mapped, counts))
            if len(trial) > 1:
                next_sets += [tuple(name for name in trial if name != used) for used in sorted(counts)]
        if fitting and drops >= last_round:
            break
        if fitting:
            last_round = min(last_round, drops + 1)
        round_sets = next_sets
    if not fitting:
        (patch / "map.rpt").write_text("\n".join(report) + "\n")
        stop(f"the patch does not fit the spares that the level holds, see {patch / 'map.rpt'}")
    _, _, _, masters, mapped, counts = min(fitting)
    report.append(f"kept: {mapped.parent.name} on {', '.join(masters)}")

    # the mapped netlist must compute the patch through the taps' senses
    original = eco_cones.Design(eco_cones.Netlist(patch / "patch.v", arguments.module), cells, {})
    result = eco_cones.Design(eco_cones.Netlist(mapped, f"{arguments.module}_taps"), cells, {})
    roots = [f"port {port}" for port in outputs]
    wrong, by_table, by_signature = eco_cones.compare(original, result, roots, senses)
    if wrong:
        stop(f"{mapped} differs from the patch at {', '.join(root for root, _ in wrong[:8])}")
    report.append(f"checked against the patch: {by_table} outputs by truth table, {by_signature} by random vectors")

    # gates with their patch nets: the ports keep their names, inner nets are numbered
    netlist = result.netlist
    alias = dict(netlist.assigns)

    def resolve(net):
        seen = set()
        while net in alias:
            if net in seen:
                stop(f"{mapped}: assigns in a loop at {net}")
            seen.add(net)
            net = alias[net]
        if net.startswith("1'b"):
            stop(f"{mapped}: a patch net is held constant")
        return net

    port_names = set(netlist.ports)
    inner = sorted({resolve(bits[0]) for _, _, pins in netlist.instances for bits in pins.values() if bits}
                   - port_names, key=eco_cones.natural)
    names = {net: f"n{index}" for index, net in enumerate(inner)}
    names.update({port: port for port in port_names})
    readers = collections.defaultdict(list)
    driven = {}
    for name, master, pins in netlist.instances:
        cell = cells[master]
        for pin, bits in pins.items():
            if not bits:
                stop(f"{mapped}: {name}/{pin} is open")
            if pin in cell.outputs:
                driven[resolve(bits[0])] = name
            else:
                readers[resolve(bits[0])].append(name)
    output_nets = {port: resolve(port) for port in outputs}

    # depth from the registers, and the outputs that each gate feeds
    depth = {}
    reaches = collections.defaultdict(set)
    frontier = [(driven[net], 0, port) for port, net in output_nets.items() if net in driven]
    instances = {name: (master, pins) for name, master, pins in netlist.instances}
    while frontier:
        gate, level, port = frontier.pop()
        if port in reaches[gate] and depth.get(gate, level) <= level:
            continue
        reaches[gate].add(port)
        depth[gate] = min(depth.get(gate, level), level)
        master, pins = instances[gate]
        for pin, bits in pins.items():
            net = resolve(bits[0])
            if pin not in cells[master].outputs and net in driven:
                frontier.append((driven[net], level + 1, port))
    unused = set(instances) - set(depth)
    if unused:
        stop(f"{mapped}: gates that feed no output: {', '.join(sorted(unused)[:8])}")

    with open(patch / "gates.tsv", "w") as handle:
        handle.write("gate\tmaster\tpins\tdepth\treaches\n")
        for name in sorted(instances, key=lambda gate: (depth[gate], eco_cones.natural(gate))):
            master, pins = instances[name]
            connections = ",".join(f"{pin}={names[resolve(bits[0])]}" for pin, bits in sorted(pins.items()))
            ordered = ",".join(sorted(reaches[name], key=eco_cones.natural))
            handle.write(f"{re.sub(r'[^A-Za-z0-9_]', '_', name)}\t{master}\t{connections}\t{depth[name]}\t{ordered}\n")
    with open(patch / "outputs.tsv", "w") as handle:
        handle.write("port\tnet\n")
        for port, net in output_nets.items():
            handle.write(f"{port}\t{names[net]}\n")

    inverted = sum(1 for sense in senses.values() if sense < 0)
    report.append(f"taps: {len(senses)}, {inverted} of them inverted")
    report.append("gates by master (used of free):")
    report += [f"  {master} {count} of {free[master]}" for master, count in sorted(counts.items())]
    (patch / "map.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
