include = "signoff/rmi_slice.limits.toml"
design = "designs/rmi_slice.json"

[files]
synth = "build/pnr/rmi_slice/final.v"
def = "build/eco/rmi_slice/final.def"
gds = "build/eco/rmi_slice/final.gds"

# B0 is a change on A0's routed database: the outline, pins, logic and clock tree stay as they are
[frozen]
start = "build/pnr/rmi_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 adds and resizes cells on the routed A0 layout"

# at most 2% of A0's placed cells may move
[[goal]]
figure = "moved_cells_pct"
value = "cells_moved * 100.0 / (placed_cells - cells_added)"
max = 2

# B0 stepping: hold uncertainty of 10 ps; the 90 ps transition limit stands in the B0 constraints,
# since the locked limits fix max_slew_ns for both revisions
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[mode]]
name = "func"
sdc = ["eco/constraints/rmi_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rmi_slice.sdc"]

[[macro]]
name = "rmi_sram_1r1w_128x64"
lef = "macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef"
lib = { typical = "macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64_tt.lib" }
model = ["macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v"]

# scan ports carry no data in func, and shift gives them half of its 10 ns period outside the block
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# the block's own port budgets: 250 ps inside the block on either side of a register
[[timing.port]]
name = "*"
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the reference is A0's routed netlist, which holds the scan chains"
