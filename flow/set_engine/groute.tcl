source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $route_thread_count

# design and both corners
source flow/common/read_lef.tcl
read_longlife_views SS $views_dir
read_db $result_dir/cts.odb
set view_files [read_longlife_libraries {SS FF} $views_dir]
set ::clock_tree_built 1
define_longlife_scenes $view_files $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# global route
# A route with overflow is kept, so that its congestion report can be read,
# and the stage fails once the database is written.
file delete -force $report_dir/groute_congestion.rpt
global_route -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set summary [open $report_dir/groute_summary.rpt w]
puts $summary [format "global route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# repair on the global routes
# The shift enable is freed for the repairs, as after the tree.
global_route -start_incremental
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# antennas
# The ASAP7 technology LEF has no antenna rules, so the check has nothing
# to find and no diode is placed.
check_antennas -report_file $report_dir/groute_antennas.rpt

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
puts $summary [format "after repair: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, hold WNS %.1f ps at SS" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF] [worst_slack -min -scene SS]]
puts $summary "overflow: $markers congested places"
close $summary
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/groute_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $report_dir/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

write_db $result_dir/grouted.odb
puts "groute: $markers congested places in $report_dir/groute_congestion.rpt"
if {$markers > 0} {
  error "global route overflows in $markers places"
}
