kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 0.6
clock_slew_ps = 40

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0 }

[timing]
max_slew_ns = 0.070

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# outline at 66% utilization at RTL freeze: cells, taps and macros of the
# frozen netlist (19,370 um2 at the floorplan) over 0.66, plus the core margin
# and one step of the outline's grid
[[goal]]
figure = "die_area_um2"
max = 29600
