# core_clk and cfg_clk, both from the tester in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# long-life views
source constraints/longlife.sdc

# register bridge crossing
# The bridge's synchronizer stages are on no chain, and what they capture while
# shifting is never observed, so the crossings keep the bound of mode func.
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The tester's clocks are in phase, but hold between them still means nothing to a synchronizer.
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
# Shift mode holds scan_en at 1, so every flop loads its chain neighbour and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports keep their functional budgets, which a 10 ns clock meets easily
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# keys and results
set_input_delay {*}$core_edge -max 250 [get_ports key*]
set_input_delay {*}$core_edge -min 0 [get_ports key*]
set_output_delay {*}$core_edge -max 345 [get_ports res*]
set_output_delay {*}$core_edge -min 0 [get_ports res*]

# register port
set_input_delay {*}$cfg_edge -max 2250 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_edge -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
set_input_delay {*}$core_edge -max 250 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 345 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
