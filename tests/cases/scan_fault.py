"""Copy a stitched netlist with one scan fault: swap, cut, enable, or gate (the first scan-output
gate of a C0 top held by scan_en in place of test_mode)."""

import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
# spare flops lie outside the chains, where a fault changes nothing
flops = [flop for flop in re.finditer(r"^ SDFHx\d_ASAP7_75t_S?L (\S+) +\((.*?)\);", text, re.M | re.S)
         if not flop.group(1).startswith("spare_")]
if len(flops) < 100:
    sys.exit(f"scan_fault: only {len(flops)} scan flops in {source}")


def pin(flop, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", flop.group(2))
    if match is None:
        sys.exit(f"scan_fault: {flop.group(1)} has no pin {name}")
    return match.start(1) + flop.start(2), match.end(1) + flop.start(2), match.group(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


first = flops[len(flops) // 3]
second = flops[2 * len(flops) // 3]
if kind == "swap":
    a_start, a_end, a_net = pin(first, "SI")
    b_start, b_end, b_net = pin(second, "SI")
    text = replace(text, [(a_start, a_end, b_net), (b_start, b_end, a_net)])
    note = f"scan inputs of {first.group(1)} and {second.group(1)} exchanged"
elif kind == "cut":
    start, end, net = pin(first, "SI")
    text = replace(text, [(start, end, "1'b0")])
    note = f"scan input of {first.group(1)} tied low"
elif kind == "enable":
    start, end, net = pin(first, "SE")
    text = replace(text, [(start, end, "1'b0")])
    note = f"scan enable of {first.group(1)} tied low"
elif kind == "gate":
    # the gate is made with the chain on A and test_mode on B
    gate = re.search(r"^ AND2x\d_ASAP7_75t_S?L (scan_out_gate_\d+) +\((.*?)\);", text, re.M | re.S)
    if gate is None:
        sys.exit(f"scan_fault: no scan-output gate in {source}")
    start, end, net = pin(gate, "B")
    text = replace(text, [(start, end, "scan_en")])
    note = f"input B of {gate.group(1)} on scan_en in place of {net}"
else:
    sys.exit(f"scan_fault: unknown fault {kind}")

open(target, "w").write(text)
print(f"scan_fault: {note}")
