source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $route_thread_count

# design and both corners
source flow/common/read_lef.tcl
read_longlife_views SS $views_dir
read_db $result_dir/grouted.odb
set view_files [read_longlife_libraries {SS FF} $views_dir]
set ::clock_tree_built 1
define_longlife_scenes $view_files $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $result_dir/reports
file mkdir $report_dir

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt
detailed_route -check_only -output_drc $report_dir/route_check.rpt
set violations 0
set report [open $report_dir/route_check.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set opens [check_wiring]

write_db $result_dir/routed.odb
write_def $result_dir/routed.def
puts "route: $violations router violations, $opens wiring faults"
