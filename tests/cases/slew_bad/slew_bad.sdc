# the slew check's bad case: one clock at the core period, and the long-life
# derates and limits
create_clock -name core_clk -period 689.6 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
set_input_transition 10 [get_ports {clk d}]
set_load 1 [get_ports q]
source constraints/longlife.sdc
