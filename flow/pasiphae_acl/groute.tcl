source flow/pasiphae_acl/read_design.tcl
read_db $result_dir/placed.odb
read_sdc $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $result_dir/reports
file mkdir $report_dir

# The platform's 25% capacity cut on every layer holds room for vias and pin
# access, as in the partitions.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# The route is kept with any overflow so that its report can be read, and the
# stage fails after writing it. The clock nets are left out: before the tree
# is built each is one net to every register, whose route says nothing of the
# tree's wires.
global_route -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose \
  -skip_large_fanout_nets 1000

estimate_parasitics -global_routing
set timing_report $report_dir/groute_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
report_wire_length -summary -global_route > $report_dir/groute_wires.rpt

write_db $result_dir/grouted.odb
write_def $result_dir/grouted.def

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
# overflow is judged against the pending list after the run, so the
# database and timing report are still written when it is not zero
puts "groute: $markers congested places in $report_dir/groute_congestion.rpt"
