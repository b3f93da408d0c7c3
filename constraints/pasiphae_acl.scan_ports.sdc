# cfg_clk chain
# The layout adds this chain's ports, so they are constrained here, after the
# mode's own file, on the clock that shifts them.
source /opt/signoff/sdc.tcl
set cfg_scan_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_scan_edge -max 250 [get_ports scan_in_cfg]
set_input_delay {*}$cfg_scan_edge -min 0 [get_ports scan_in_cfg]
set_output_delay {*}$cfg_scan_edge -max 345 [get_ports scan_out_cfg]
set_output_delay {*}$cfg_scan_edge -min 0 [get_ports scan_out_cfg]
