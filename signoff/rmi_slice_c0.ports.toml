# written by scripts/budget_ports.py from constraints/c0/rmi_slice_budgets.sdc: each port group's least -max and
# greatest -min, which sign-off holds its constraints to

[[timing.port]]
name = "clear"
input_ns = [0.015, 0.378]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "fill_end"
input_ns = [0.037, 0.298]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "fill_start"
input_ns = [0.033, 0.302]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "fill_value"
input_ns = [0.008, 0.302]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "lane_addr"
input_ns = [0.045, 0.262]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "lane_data"
input_ns = [0.049, 0.255]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "lane_mask"
input_ns = [0.037, 0.276]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "lane_valid"
input_ns = [0.001, 0.156]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "rd_addr"
input_ns = [0.028, 0.298]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "rd_valid"
input_ns = [0.044, 0.397]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "rdo_data"
output_ns = [0.092, 0.351]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "rst_n"
input_ns = [0.000, 0.155]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "sat_count"
output_ns = [0.090, 0.469]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0
