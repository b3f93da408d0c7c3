# ECO synthesis only
# The patched cones are mapped against a tighter setup margin than the
# layout's, because the released layout launches the dependent array's
# results up to 94 ps after the merge registers' clock and brings them
# through its buffers, which synthesis of the whole top can't see.
set_clock_uncertainty -setup 200 [get_clocks core_clk]
