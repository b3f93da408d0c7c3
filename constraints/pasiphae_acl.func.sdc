# core_clk and cfg_clk
create_clock -name core_clk -period 689.6 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# long-life views
source constraints/longlife.sdc

# register bridge crossing
# The bridge passes its request and acknowledge through two-flop synchronizers and holds address, write and read
# data stable until the far side has seen them, so one core period bounds every path between the clocks.
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between the clocks has no meaning because their phase is free; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# asynchronous resets
# Both resets assert at any time and are released through reset synchronizers, so the raw nets are
# bounded by one core period to reach every synchronizer in the same cycle.
set_max_delay -ignore_clock_latency 689.6 -from [get_ports {core_rst_n cfg_rst_n}]
# Removal is covered by the synchronizers, so hold from the raw reset pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# The core reset synchronizer's output also clears the register bridge's copy
# of the core reset on cfg_clk at once, and two cfg_clk flops release it. The
# copy's fall is data to one cfg_clk flop alone, which samples it beside
# reg_req and which the state machine reads a cycle later, so it may arrive at
# any time. The bounds between the clocks above take the clear's recovery and
# the path through the clear to that flop, and removal goes unchecked because
# the two flops take a release at any time.

# scan
# Functional mode never shifts, so scan_en is held at 0 (the clock gates' test enable too).
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# keys from the parser, which sits adjacent
set_input_delay {*}$core_edge -max 250 [get_ports key*]
set_input_delay {*}$core_edge -min 0 [get_ports key*]

# results to the action stage across the die
set_output_delay {*}$core_edge -max 345 [get_ports res*]
set_output_delay {*}$core_edge -min 0 [get_ports res*]

# register port
set_input_delay {*}$cfg_edge -max 2250 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_edge -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, shifted on core_clk
set_input_delay {*}$core_edge -max 250 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 345 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
