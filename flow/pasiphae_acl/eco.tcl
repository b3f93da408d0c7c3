source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
source tools/eco_hooks.tcl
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

# slew rounds by the static timer (tools/eco_hooks.tcl), ahead of the timing
# repair, since an edit of a clock tree moves the clock of the registers
# behind it
set slew_settings [dict create design $design_name \
  sdc [list $func_sdc constraints/pasiphae_acl.scan_ports.sdc] partition_lib $partition_lib \
  extract_lefs [list $partition_lef] \
  data_margin $slew_margin clock_margin $clock_slew_margin clock_wire_share $clock_wire_share \
  clock_move_share $clock_move_share clock_move_room $clock_move_room repeater $clock_repeater \
  trunk_layers $trunk_layers \
  rounds $slew_rounds rc_rules $rc_rules \
  fillers $filler_masters dir $result_dir/slew_clock]
set slew_summary [slew_rounds $slew_settings]
puts "slew: [join $slew_summary {, }]"

# repair rounds on the routed design
# Each round sizes and buffers on extracted parasitics, routes the changed
# nets again and keeps the round only if it gained.
eco_repair_timing $eco_setup_margin $hold_margin $rc_rules

# the slew rounds again on what the repair changed
dict set slew_settings dir $result_dir/slew
set after_summary [slew_rounds $slew_settings]
puts "slew after repair: [join $after_summary {, }]"
lappend slew_summary "after the repair: [join $after_summary {, }]"

# trunk nets that the stage's routing took off the trunk layers, routed
# again (tools/eco_hooks.tcl)
dict set slew_settings dir $result_dir/trunk
dict set slew_settings trunk_clocks {core_clk cfg_clk}
dict set slew_settings trunk_check_args [list --lef $partition_lef]
set trunk_mended [eco_trunk_mend $slew_settings]
puts "trunk: [llength $trunk_mended] nets routed again"
lappend slew_summary "trunk nets routed again: [llength $trunk_mended]"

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
puts $summary "slew rounds: [join $slew_summary {, }]"
close $summary

write_db $result_dir/eco.odb
write_def $result_dir/eco.def
puts "eco: $violations router violations, $opens wiring faults"
