# C0 is laid out at B0's hold uncertainty and transition limit from the start
source eco/constraints/rmi_slice.sdc
# port budgets from the top
source constraints/c0/rmi_slice_budgets.sdc
