# C0 is laid out at B0's hold uncertainty and transition limit from the start
source eco/constraints/rmi_top.sdc

# scan outputs: C0 holds them low outside test mode, so func has no path to them, and the bound
# that A0's constraints put on them there goes
if {!$shift} {
  unset_path_exceptions -to [get_ports scan_out*]
}
