set ::longlife(corner) SS
set ::longlife(cell_late) 1.1235
set ::longlife(cell_early) 0.9500
