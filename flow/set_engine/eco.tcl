source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
source tools/eco_hooks.tcl
set_thread_count $route_thread_count

# design and both corners
source flow/common/read_lef.tcl
read_longlife_views SS $views_dir
read_db $result_dir/routed.odb
set view_files [read_longlife_libraries {SS FF} $views_dir]
set ::clock_tree_built 1
define_longlife_scenes $view_files $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report_dir $result_dir/reports
file mkdir $report_dir

# timing on the extracted routes
set rc_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rc_rules
set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "routed: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]

# slew rounds by the static timer (tools/eco_hooks.tcl)
set slew_settings [dict create design $design_name sdc [list $func_sdc] partition_lib "" extract_lefs "" \
  data_margin $slew_margin clock_margin $clock_slew_margin clock_wire_share $clock_wire_share \
  clock_move_share $clock_move_share clock_move_room $clock_move_room repeater $clock_repeater \
  trunk_layers $trunk_layers \
  rounds $slew_rounds rc_rules $rc_rules \
  fillers $filler_masters dir $result_dir/slew]
set slew_summary [slew_rounds $slew_settings]
puts "slew: [join $slew_summary {, }]"

# An edit of the clock tree moves the clock of the registers behind it, so
# where the rounds edited the design, timing is repaired on the extracted
# routes, and the rounds run again on what that repair changed.
if {[llength $slew_summary] > 1} {
  eco_repair_timing $setup_margin $hold_margin $rc_rules
  dict set slew_settings dir $result_dir/slew_after
  set after_summary [slew_rounds $slew_settings]
  puts "slew after repair: [join $after_summary {, }]"
  lappend slew_summary "after the repair: [join $after_summary {, }]"
}

# trunk nets that the stage's routing took off the trunk layers, routed
# again (tools/eco_hooks.tcl)
dict set slew_settings dir $result_dir/trunk
dict set slew_settings trunk_clocks {core_clk}
dict set slew_settings trunk_check_args {}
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
