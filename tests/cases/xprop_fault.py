# a copy of the RTL in which apb_pslverr has no reset value, so that it stays unknown until the
# first APB transfer
import pathlib
import re
import shutil
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
path = target / "rmi_apb_regs.sv"
text = path.read_text()
# the reset branch of the response registers: drop the line that resets pslverr
text, count = re.subn(r"(if \(!rst_n\) begin\n(?:[ \t]*\w+[ \t]*<=[^;\n]*;\n)*?)[ \t]*pslverr[ \t]*<=[ \t]*1'b0;\n",
                      r"\1", text)
if count != 1:
    sys.exit(f"xprop_fault: found {count} resets of pslverr in {path}, expected 1")
path.write_text(text)
print(f"xprop_fault: removed the reset of pslverr (apb_pslverr) in {path}")
