# a copy of a B0 layout with the first SRAM moved by one site, or the first VDD strap segment removed
import re
import sys

fault, source, target = sys.argv[1:4]
if fault not in ("sram", "strap"):
    sys.exit(f"b0_freeze_fault: unknown fault {fault}")

ROW = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ")
SRAM = re.compile(r"^(\s*- \S+ rmi_sram_1r1w_128x64 .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) .*)$")
STRAP = re.compile(r"^\s*NEW \S+ \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*$")

site = None
done = None
section = net = None
with open(source) as old, open(target, "w") as new:
    for line in old:
        if done is None:
            if site is None and (match := ROW.match(line)):
                site = int(match.group(1))
            if line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if fault == "sram" and section == "COMPONENTS" and (match := SRAM.match(line.rstrip("\n"))):
                if site is None:
                    sys.exit("b0_freeze_fault: no ROW step before COMPONENTS")
                x = int(match.group(2))
                line = f"{match.group(1)}{x + site}{match.group(3)}\n"
                done = f"moved {line.split()[1]} by one site, {site} from x {x} to {x + site}"
            elif fault == "strap" and section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                elif net == "VDD" and STRAP.match(line):
                    done = f"removed VDD segment: {line.strip()}"
                    continue
        new.write(line)
if done is None:
    sys.exit(f"b0_freeze_fault: nothing to change for {fault} in {source}")
print(f"b0_freeze_fault: {done}")
