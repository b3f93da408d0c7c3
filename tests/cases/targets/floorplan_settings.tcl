set core_margin_x 0.108
set core_margin_y 0.270
