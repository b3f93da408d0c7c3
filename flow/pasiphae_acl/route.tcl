source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
set_thread_count $route_thread_count
read_db $result_dir/grouted.odb
read_top_scenes
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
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
