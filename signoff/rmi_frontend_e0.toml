include = ["signoff/rmi_frontend.limits.toml", "signoff/rmi_frontend_c0.ports.toml", "signoff/rmi_frontend_e0.retimed.toml"]
design = "designs/rmi_frontend_e0.json"

[files]
synth = "build/synth_e0/rmi_frontend/netlist.v"
def = "build/e0/rmi_frontend/final.def"
gds = "build/e0/rmi_frontend/final.gds"

# E0 is signed off at B0's values, as D0 is: hold uncertainty of 10 ps, and the 90 ps transition
# limit in its constraints, since the locked limits fix max_slew_ns for every revision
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
sdc = ["constraints/c0/rmi_frontend.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c0/rmi_frontend.sdc"]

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
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_arg[12]", "cmd_arg[13]", "cmd_arg[14]", "cmd_arg[15]"]
reason = "READ takes its word address from cmd_arg[11:0] and START its clear flag from cmd_arg[0]; the upper argument bits are ignored, as the interface specifies"
