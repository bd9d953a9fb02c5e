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
        (patch / "variants.tsv").write_text("variant\toutput\tgate\tmaster\tpins\tdepth\n")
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
    # a free buffer master may drive an output, so that a cone may stand further from its register
    buffers = [(master, cells[master].inputs[0], next(iter(cells[master].outputs))) for master in masters
               if len(cells[master].inputs) == 1 and len(cells[master].outputs) == 1
               and next(iter(cells[master].outputs.values())) is not None
               and next(iter(cells[master].outputs.values())).tokens == cells[master].inputs][:1]
    wrapper = patch / "patch_taps.v"
    write_wrapper(wrapper, arguments.module, ports, senses)
    sources = [patch / "patch_logic.v", wrapper]

    # map on every master the level holds, then again without each master that a mapping used, one
    # master more each round. The lanes' cones are disjoint, so the assignment may take each output's
    # cone from any of these mappings and spread the masters over the spares near each register
    attempt = 0
    tried = set()
    round_sets = [tuple(masters)]
    mapped_sets = []
    for drops in range(arguments.max_drops + 1):
        next_sets = []
        for trial in round_sets:
            if trial in tried:
                continue
            tried.add(trial)
            left_out = sorted(set(masters) - set(trial))
            label = f"map_{attempt}" + (f" without {', '.join(left_out)}" if left_out else f" on {len(trial)} masters")
            folder = patch / f"map_{attempt}"
            mapped = map_once(arguments, folder, list(trial), sources)
            attempt += 1
            if mapped is None:
                report.append(f"{label}: no mapping")
                continue
            counts = count_masters(eco_cones.Netlist(mapped, f"{arguments.module}_taps"), trial)
            report.append(f"{label}: {sum(counts.values())} gates, " + ", ".join(
                f"{master} {count}" for master, count in sorted(counts.items())))
            mapped_sets.append((folder.name, mapped))
            if len(trial) > 1:
                next_sets += [tuple(name for name in trial if name != used) for used in sorted(counts)]
        round_sets = next_sets
    if not mapped_sets:
        (patch / "map.rpt").write_text("\n".join(report) + "\n")
        stop(f"no mapping of the patch onto the level's spares, see {patch / 'map.rpt'}")

    # every mapping must compute the patch through the taps' senses
    original = eco_cones.Design(eco_cones.Netlist(patch / "patch.v", arguments.module), cells, {})
    roots = [f"port {port}" for port in outputs]
    variants = []
    for label, mapped in mapped_sets:
        result = eco_cones.Design(eco_cones.Netlist(mapped, f"{arguments.module}_taps"), cells, {})
        wrong, by_table, by_signature = eco_cones.compare(original, result, roots, senses)
        if wrong:
            stop(f"{mapped} differs from the patch at {', '.join(root for root, _ in wrong[:8])}")
        cones, shared = output_cones(result.netlist, cells, outputs, label)
        if shared:
            report.append(f"{label}: {shared} gates serve several outputs, so its cones are not taken apart")
            continue
        report.append(f"{label}: checked, {by_table} outputs by truth table, {by_signature} by random vectors")
        variants += cones
        for buffer in buffers:
            variants += buffered(cones, label, buffer)
    if not variants:
        stop("no mapping whose outputs have cones of their own")

    with open(patch / "variants.tsv", "w") as handle:
        handle.write("variant\toutput\tgate\tmaster\tpins\tdepth\n")
        for row in variants:
            handle.write("\t".join(str(row[key]) for key in ("variant", "output", "gate", "master", "pins", "depth")) + "\n")
    inverted = sum(1 for sense in senses.values() if sense < 0)
    report.append(f"taps: {len(senses)}, {inverted} of them inverted")
    report.append(f"cone variants: {len({(row['variant'], row['output']) for row in variants})} for {len(outputs)} outputs")
    (patch / "map.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def buffered(cones, label, buffer):
    master, input_pin, output_pin = buffer
    copy_label = f"{label}b"
    rows = []
    depth = {}
    for row in cones:
        output = row["output"]
        pins = re.sub(rf"={re.escape(label)}_n", f"={copy_label}_n", row["pins"])
        pins = re.sub(rf"={re.escape(output)}(?=,|$)", f"={copy_label}_{output}_buffered", pins)
        rows.append({"variant": copy_label, "output": output, "gate": copy_label + row["gate"][len(label):],
                     "master": row["master"], "pins": pins, "depth": row["depth"] + 1})
        depth[output] = 0
    for output in sorted(depth, key=eco_cones.natural):
        rows.append({"variant": copy_label, "output": output, "gate": f"{copy_label}_{output}_buffer",
                     "master": master, "pins": f"{input_pin}={copy_label}_{output}_buffered,{output_pin}={output}",
                     "depth": 0})
    return rows


# each output's gates in one mapping, with the patch nets named apart per mapping: the ports keep
# their names and inner nets take the mapping's label
def output_cones(netlist, cells, outputs, label):
    alias = dict(netlist.assigns)

    def resolve(net):
        seen = set()
        while net in alias:
            if net in seen:
                stop(f"{netlist.path}: assigns in a loop at {net}")
            seen.add(net)
            net = alias[net]
        if net.startswith("1'b"):
            stop(f"{netlist.path}: a patch net is held constant")
        return net

    port_names = set(netlist.ports)
    instances = {name: (master, pins) for name, master, pins in netlist.instances}
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if not bits:
                stop(f"{netlist.path}: {name}/{pin} is open")
            if pin in cells[master].outputs:
                driven[resolve(bits[0])] = name
    inner = sorted({resolve(bits[0]) for _, pins in instances.values() for bits in pins.values()} - port_names,
                   key=eco_cones.natural)
    names = {net: f"{label}_n{index}" for index, net in enumerate(inner)}
    names.update({port: port for port in port_names})

    owner = {}
    depth = {}
    shared = 0
    for port in outputs:
        net = resolve(port)
        if net not in driven:
            stop(f"{netlist.path}: output {port} has no driver")
        if names[net] != port:
            stop(f"{netlist.path}: output {port} is joined to another net")
        frontier = [(driven[net], 0)]
        while frontier:
            gate, level = frontier.pop()
            if owner.get(gate, port) != port:
                shared += 1
                continue
            if gate in owner and depth[gate] <= level:
                continue
            owner[gate] = port
            depth[gate] = level
            master, pins = instances[gate]
            for pin, bits in pins.items():
                source = resolve(bits[0])
                if pin not in cells[master].outputs and source in driven:
                    frontier.append((driven[source], level + 1))
    unused = set(instances) - set(owner)
    if unused:
        stop(f"{netlist.path}: gates that feed no output: {', '.join(sorted(unused)[:8])}")
    rows = []
    for gate in sorted(instances, key=lambda name: (eco_cones.natural(owner[name]), depth[name], eco_cones.natural(name))):
        master, pins = instances[gate]
        connections = ",".join(f"{pin}={names[resolve(bits[0])]}" for pin, bits in sorted(pins.items()))
        rows.append({"variant": label, "output": owner[gate], "gate": f"{label}_{re.sub(r'[^A-Za-z0-9_]', '_', gate)}",
                     "master": master, "pins": connections, "depth": depth[gate]})
    return rows, shared


if __name__ == "__main__":
    main()
