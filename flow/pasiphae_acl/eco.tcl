source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
set_thread_count $route_thread_count
read_db $result_dir/routed.odb
read_top_scenes
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
set report_dir $result_dir/reports
file mkdir $report_dir

# timing on the extracted routes
set rc_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rc_rules
set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "routed: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]

# repair rounds on the routed design
# Each round sizes and buffers on extracted parasitics, routes the changed
# nets again and keeps the round only if it gained.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rc_rules]
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations 0
set report [open $report_dir/eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set opens [check_wiring]
puts $summary [format "after the rounds: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
puts $summary "router violations $violations, wiring faults $opens"
close $summary

write_db $result_dir/eco.odb
write_def $result_dir/eco.def
puts "eco: $violations router violations, $opens wiring faults"
