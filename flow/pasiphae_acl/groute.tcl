source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
set_thread_count $route_thread_count
read_db $result_dir/cts.odb
read_top_scenes
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $result_dir/reports
file mkdir $report_dir

# The platform's 25% capacity cut on every layer holds room for vias and pin
# access, as in the partitions.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route
# A route with overflow is kept, so that its congestion report can be read.
# Overflow is judged against the pending list after the run.
file delete -force $report_dir/groute_congestion.rpt
global_route -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set summary [open $report_dir/groute_summary.rpt w]
puts $summary [format "global route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# repair on the global routes
# The shift enable is freed for the buffers and the hold repair only, as
# after the tree.
global_route -start_incremental
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_design
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
repair_timing -setup -setup_margin $setup_margin
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_timing -hold -hold_margin $hold_margin
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# fill
# Fillers go in before detailed routing, so the router sees every row full.
filler_placement $filler_masters
global_connect
check_placement -verbose

# reports
set markers 0
if {[file exists $report_dir/groute_congestion.rpt]} {
  set report [open $report_dir/groute_congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts $summary [format "after repair: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
puts $summary "overflow: $markers congested places"
close $summary
set timing_report $report_dir/groute_timing.rpt
set report [open $timing_report w]
puts $report [format "wns max %.2f" [worst_slack -max -scene SS]]
puts $report [format "tns max %.2f" [total_negative_slack -max -scene SS]]
close $report
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
report_wire_length -summary -global_route > $report_dir/groute_wires.rpt

write_db $result_dir/grouted.odb
write_def $result_dir/grouted.def
puts "groute: $markers congested places in $report_dir/groute_congestion.rpt"
