"""Copy a routed netlist with the reset path of one register cut."""

import argparse
import re
import sys

CELL = re.compile(r"^ (\w+) +(\\\S+|\S+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
DEPTH = 6


def fail(message):
    sys.exit(f"reset_cut: {message}")


def family(master):
    match = re.match(r"([A-Z]+?)(\d*)x[\dp]+f?(?:DC)?_ASAP7_75t_S?[RL]$", master)
    if match is None:
        return None, ""
    return match.groups()


# The reset input is tied to the value that lets the gate's other inputs through, as when the
# reset is released. It follows from the gate alone, so it holds whichever polarity synthesis
# gave the two registers.
def passing_value(master, pin, pins):
    kind, _ = family(master)
    if kind in ("AND", "NAND"):
        return "1'b1"
    if kind in ("OR", "NOR"):
        return "1'b0"
    if kind in ("AO", "AOI", "OA", "OAI"):
        group = sum(1 for name in pins if name[0] == pin[0] and name not in OUTPUTS)
        inner_and = kind.startswith("AO")
        if group == 1:
            inner_and = not inner_and
        return "1'b1" if inner_and else "1'b0"
    fail(f"{master}: no rule for the reset input {pin}")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("source")
    arguments.add_argument("target")
    arguments.add_argument("--register", required=True, help="register name as in the RTL, such as u_apb_regs.pslverr")
    arguments.add_argument("--reset", required=True, help="reset register, such as u_reset_ctrl.apb_rst_n")
    options = arguments.parse_args()

    try:
        text = open(options.source).read()
    except OSError as error:
        fail(f"{options.source}: {error.strerror}")

    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        cells[name] = (master, pins)
        for pin, (net, _, _) in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    if not cells:
        fail(f"no cells in {options.source}")

    def register(rtl_name):
        found = [name for name in cells
                 if re.fullmatch(r"\\?" + re.escape(rtl_name) + r"\$_\w+_", name)
                 and re.match(r"(DFF|SDF)", cells[name][0])]
        if len(found) != 1:
            fail(f"{len(found)} flip-flops named {rtl_name} in {options.source}")
        return found[0]

    target = register(options.register)
    reset = register(options.reset)

    # every net that carries the reset register's output through buffers and inverters
    tree = set()
    pending = [cells[reset][1]["QN"][0]]
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, (net, _, _) in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append(name)
    while pending:
        net = pending.pop()
        if net in tree:
            continue
        tree.add(net)
        for name in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                pending.append(pins["Y"][0])

    # the nearest gate in the D cone that reads the tree
    level = [cells[target][1]["D"][0]]
    seen = set()
    for _ in range(DEPTH):
        hits = []
        following = []
        for net in level:
            name = drivers.get(net)
            if name is None or name in seen or re.match(r"(DFF|SDF)", cells[name][0]):
                continue
            seen.add(name)
            master, pins = cells[name]
            inputs = {pin: value for pin, value in pins.items() if pin not in OUTPUTS}
            reset_pins = [pin for pin, (net, _, _) in inputs.items() if net in tree]
            if reset_pins and not re.match(r"(BUF|HB|INV|CKINV)", master):
                hits.append((name, reset_pins))
            following += [net for net, _, _ in inputs.values()]
        if hits:
            break
        level = following
    else:
        fail(f"no gate within {DEPTH} levels of {target}/D reads {reset}")

    edits = []
    for name, reset_pins in hits:
        master, pins = cells[name]
        for pin in reset_pins:
            _, start, end = pins[pin]
            value = passing_value(master, pin, pins)
            edits.append((start, end, value))
            print(f"reset_cut: {name} ({master}) pin {pin} tied to {value}, was {pins[pin][0]}")
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    open(options.target, "w").write(text)
    print(f"reset_cut: the reset of {target} from {reset} is cut")


main()
