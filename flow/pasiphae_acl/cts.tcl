source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
source flow/common/clock_tree.tcl
set_thread_count $route_thread_count

read_db $result_dir/placed.odb
read_sdc $func_sdc
read_sdc constraints/pasiphae_acl.scan_ports.sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# trees
# The partitions' clock pins are sinks whose insertion delay comes from
# their timing views, so the top's registers are balanced against the
# partitions' own registers. The non-default rules go on by hand below,
# because the tree builder's own rule on the root nets stops the repairs
# after it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -apply_ndr none
set_propagated_clock [all_clocks]

# trunk rules
# Every net from a root to the last buffer ahead of the leaf clusters gets
# twice the width and spacing, on M6 and M7 alone.
set trunk_count 0
foreach port $clock_ports {
  lassign [clock_tree_nets $block $port] trunk_nets leaf_nets
  if {[llength $trunk_nets]} {
    rule_trunk_nets $trunk_nets $trunk_rule $trunk_layers
  }
  incr trunk_count [llength $trunk_nets]
  puts "cts: $port has [llength $trunk_nets] trunk nets and [llength $leaf_nets] leaf nets"
}

# both corners, with port delays that follow the tree
read_top_scenes
estimate_parasitics -placement
set report [open $report_dir/cts_summary.rpt w]
puts $report [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# repair on both corners
# The shift enable is freed for the repairs, so that scan_en keeps a buffer
# tree and the chain paths get hold repair, and is held at 0 again after.
set cells_before [llength [$block getInsts]]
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
check_placement -verbose
estimate_parasitics -placement

# reports
puts $report [format "after repair: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
puts $report [format "cells %d (from %d)" [llength [$block getInsts]] $cells_before]
close $report

report_clock_skew > $report_dir/cts_clock.rpt
report_clock_latency >> $report_dir/cts_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $report_dir/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $report_dir/cts_timing.rpt

write_db $result_dir/cts.odb
