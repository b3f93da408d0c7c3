# corner
# signoff names the corner in SIGNOFF_CORNER, the flow in TIMING_CORNER
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set longlife_corner $::env(SIGNOFF_CORNER)
} else {
    set longlife_corner $::env(TIMING_CORNER)
}
source build/views/longlife_$longlife_corner.tcl

# derates on cells and nets
set_timing_derate -late -cell_delay -data $::longlife(cell_late)
set_timing_derate -early -cell_delay -data $::longlife(cell_early)
set_timing_derate -late -cell_delay -clock $::longlife(clock_cell_late)
set_timing_derate -early -cell_delay -clock $::longlife(clock_cell_early)
set_timing_derate -late -net_delay $::longlife(net_late)
set_timing_derate -early -net_delay $::longlife(net_early)

# transition limits
set_max_transition $::longlife(max_transition) [current_design]
set_max_transition -clock_path $::longlife(clock_max_transition) [all_clocks]
