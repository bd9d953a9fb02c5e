# spares
# names as flow/spares.tcl gives them; a spare is free while every input sits on its cluster's tie
# nets and its output drives nothing
set spare_pattern {^spare_(\d+)_([a-z]+\d*)_(\d+)$}
set spare_tie_pattern {^spare_\d+_(low|high)$}

# taps
# cells that carry a port's value towards the logic unchanged or inverted: port buffers, repair
# buffers, hold buffers and inverters
set tap_buffers {^(BUF|HB|CKBUF)}
set tap_inverters {^(INV|CKINV)}
# a tap of the leaf's own sense is preferred over an inverted one up to this much nearer (um),
# since an inverted tap may cost the patch a gate
set tap_sense_reach 5.0
# a hold buffer cannot drive a long branch within the 90 ps transition limit: the first D1 front end
# tapped the nets behind them and read 681 pins over it at SS, worst 355.7 ps (run r019). Taps are
# taken on the nets of the port buffers, repeaters and inverters ahead of the hold buffers, and the
# patch's own gates stand in for the delay that those buffers gave
set tap_skip_drivers {^HB}

# routing
# DRT-1231 can stop the router on nets that the change did not touch; their wires are then taken
# up too and the route runs again, at most this many times
set route_attempts 3
set report_paths 20
