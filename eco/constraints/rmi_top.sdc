source constraints/rmi_top.sdc

# B0: hold uncertainty and the transition limit tightened after A0 correlation
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
