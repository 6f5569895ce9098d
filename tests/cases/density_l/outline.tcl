set outline_width 1700.0000
set outline_height 1700.0000
set corner_x 880.0000
set corner_y 880.0000
set strip 100.0000
