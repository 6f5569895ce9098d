set cell_area 490169.2320
set macro_area 1344488.8928
set outline_width 2123.5200
set outline_height 2124.3600
set corner_x 1273.9200
set corner_y 1168.0200
set strip 156.0000
