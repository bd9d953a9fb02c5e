include = ["signoff/rmi_top.limits.toml", "signoff/rmi_top.faults.toml"]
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

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable register (CFG_E) holds bits 19 to 0, so no register takes pwdata[31:20] or the top byte lane's strobe"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.request"]
reason = "the four-phase handshake levels of the configuration and status crossings, each taken by a two-flop rmi_sync"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
to = ["u_reset_ctrl.u_apb_sync.first", "u_reset_ctrl.u_core_sync.first", "u_reset_ctrl.u_core_seen_sync.first"]
reason = "asynchronous reset pins, each sampled on both edges by an rmi_reset_sync in the domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_ctrl.core_rst_n", "u_reset_ctrl.frontend_rst_n", "u_reset_ctrl.slice_rst_n"]
reason = "the pin reaches these registers only through the reset synchronizer's test-mode bypass, which test_mode at 0 closes in func"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_frontend.scan_in", "u_slice*.scan_in"]
reason = "scan inputs carry no data in func, where scan_en is 0 and the chains never shift"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_set"]
to = ["u_config_cdc.core_set"]
reason = "the set is held on the pclk side while the request is up, and captured only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
reason = "the snapshot is held on the clk side until the synchronized acknowledge, and copied into the status registers only then"
