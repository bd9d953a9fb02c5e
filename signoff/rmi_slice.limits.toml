kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.rmi_sram_1r1w_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 12611
