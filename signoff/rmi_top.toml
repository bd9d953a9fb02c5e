include = "signoff/rmi_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rmi_top/netlist.v"
def = "build/pnr/rmi_top/final.def"
gds = "build/pnr/rmi_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmi_top.sdc"]

[[macro]]
name = "rmi_sram_1r1w_128x64"
lef = "macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef"
lib = { typical = "macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64_tt.lib" }
model = ["macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v"]

[[macro]]
name = "rmi_frontend"
lef = "build/pnr/rmi_frontend/rmi_frontend.lef"
gds = "build/pnr/rmi_frontend/final.gds"
lib = { slow = "build/pnr/rmi_frontend/rmi_frontend_SS.lib", typical = "build/pnr/rmi_frontend/rmi_frontend_TT.lib", fast = "build/pnr/rmi_frontend/rmi_frontend_FF.lib" }
report = "build/signoff/rmi_frontend/report.json"

[[macro]]
name = "rmi_slice"
lef = "build/pnr/rmi_slice/rmi_slice.lef"
gds = "build/pnr/rmi_slice/final.gds"
lib = { slow = "build/pnr/rmi_slice/rmi_slice_SS.lib", typical = "build/pnr/rmi_slice/rmi_slice_TT.lib", fast = "build/pnr/rmi_slice/rmi_slice_FF.lib" }
report = "build/signoff/rmi_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# shift keeps the functional budgets on the wide ports and APB
[[timing.port]]
name = "opd_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "every APB access is allowed, so the protection attributes are not decoded"
