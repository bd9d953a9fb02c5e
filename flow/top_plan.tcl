# top outline: shared by the top and the front-end strip, whose width follows from it
set top_aspect 1.3
set band_height 20.0
set column_width 30.0
set slice_channel 4.32
set south_margin 2.16

# every partition's tree is padded at its root to this mean register arrival at the slow corner
# (ps, from the clock pin), so that the top balances its own registers against one figure
set partition_clock_insertion 210
