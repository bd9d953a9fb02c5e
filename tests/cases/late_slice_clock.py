"""Copy the top's netlist with a chain of buffers in front of one slice's clock pin."""

import re
import sys

source, target = sys.argv[1:3]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_slice0"
stages = 24
text = open(source).read()

block = re.search(r"^ rmi_slice " + instance + r" \((.*?)\);", text, re.M | re.S)
if block is None:
    sys.exit(f"late_slice_clock: no instance {instance} in {source}")
pin = re.search(r"\.clk\(([^()]+)\)", block.group(1))
if pin is None:
    sys.exit(f"late_slice_clock: {instance} has no clock pin")
start = block.start(1) + pin.start(1)
end = block.start(1) + pin.end(1)
clock = pin.group(1)

nets = [f"late_clock_{stage}" for stage in range(stages)]
buffers = []
for stage, net in enumerate(nets):
    previous = clock if stage == 0 else nets[stage - 1]
    buffers.append(f" BUFx2_ASAP7_75t_L late_clock_buffer_{stage} (.A({previous}),\n    .Y({net}));\n")

text = text[:start] + nets[-1] + text[end:]
body = text.index(";", re.search(r"^module rmi_top\b", text, re.M).start()) + 1
text = text[:body] + "\n" + "".join(f" wire {net};\n" for net in nets) + text[body:]
closing = text.rindex("endmodule")
text = text[:closing] + "".join(buffers) + text[closing:]
open(target, "w").write(text)
print(f"late_slice_clock: {stages} buffers between {clock} and {instance}/clk")
