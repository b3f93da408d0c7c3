# core_clk
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# long-life views
source constraints/longlife.sdc

# SRAM macros
# Their views are typical only, so they carry 10% OCV with the aging on top.
set sram_cells [get_lib_cells [lmap name $::longlife(srams) {string cat */ $name}]]
set_timing_derate -late -cell_delay $::longlife(sram_late) $sram_cells
set_timing_derate -early -cell_delay $::longlife(sram_early) $sram_cells

# scan
# Functional mode never shifts, so scan_en is held at 0 (the clock gates' test enable too).
set_case_analysis 0 [get_ports scan_en]

# boundary
# Timing views for the top are written with timing_views set, and so without drivers,
# because a view would count the driver of core_clk into every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# spine budgets, derived in doc/plan_budgets.rst
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# lookup
set_input_delay {*}$core_edge -max 240 [get_ports {key_valid* key_tuple*}]
set_input_delay {*}$core_edge -min 0 [get_ports {key_valid* key_tuple*}]
set_output_delay {*}$core_edge -max 300 [get_ports res_*]
set_output_delay {*}$core_edge -min 0 [get_ports res_*]

# table commands, scrub and events
set command_in [get_ports {config_* cmd_valid cmd_op* cmd_row* cmd_lane cmd_flip_* cmd_data* scrub_valid scrub_tree scrub_row*}]
set command_out [get_ports {cmd_done read_valid read_word* scrub_done event_*}]
set_input_delay {*}$core_edge -max 240 $command_in
set_input_delay {*}$core_edge -min 0 $command_in
set_output_delay {*}$core_edge -max 300 $command_out
set_output_delay {*}$core_edge -min 0 $command_out

# reset from the column register
set_input_delay {*}$core_edge -max 240 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$core_edge -max 240 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 300 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
