set design_name pasiphae_acl
set thread_count 4

# inputs and results
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/synth/pasiphae_acl/synth.v"}]
set func_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/pasiphae_acl.func.sdc"}]
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : "build/pnr/set_engine/set_engine.lef"}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
set result_dir [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/pnr/pasiphae_acl"}]
set views_dir build/views
set timing_corner SS
set ::env(TIMING_CORNER) $timing_corner

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
