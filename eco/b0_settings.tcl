# repair
# each round of the router's repair extracts, repairs and routes again, and a round that loses is
# taken back
set eco_rounds 4
set eco_setup_margin 5
# above the 10 ps of uncertainty in the B0 constraints, for the fill that follows the last round
set eco_hold_margin 5
# percent of the 90 ps limit kept in hand on the test controls' nets, which the router's repair
# does not see under case analysis
set eco_slew_margin 10
