# top outline: shared by the top and the front-end strip, whose width follows from it
set top_aspect 1.3
set band_height 20.0
set column_width 30.0
set slice_channel 4.32
set south_margin 2.16
