set cell_area 700000.0000
set macro_area 1344488.8928
set outline_width 2229.6000
set outline_height 2252.8800
set corner_x 1337.7600
set corner_y 1236.0600
set strip 162.7200
