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

# slews by the static timer
# The router's timing reads the slew at the end of a long resistive net far
# lower than the static timer does on the same parasitics (43 against 73.6
# ps, pasiphae_acl-route-8), so the timer reads the extracted routes, and
# each buffer that drives a data pin within the margin of the limit gets
# about twice the drive. The rounds end when the timer finds none.
set slew_dir $result_dir/slew
file mkdir $slew_dir
set stronger {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24 BUFx16f BUFx24}
set slew_summary {}
for {set round 1} {$round <= $slew_rounds} {incr round} {
  write_verilog -remove_cells $filler_masters $slew_dir/netlist.v
  write_spef $slew_dir/SS.spef
  set env_words [list SLEW_NETLIST=$slew_dir/netlist.v SLEW_SPEF=$slew_dir/SS.spef \
    SLEW_PARTITION_LIB=$partition_lib SLEW_MARGIN=$slew_margin SLEW_OUT=$slew_dir/over_$round.txt]
  exec env {*}$env_words sta -no_init -exit scripts/slew_pins.tcl > $slew_dir/round_$round.log 2>@1
  set drivers [dict create]
  set over [open $slew_dir/over_$round.txt]
  while {[gets $over line] >= 0} {
    lassign $line - pin slew limit instance cell
    dict set drivers $instance $cell
  }
  close $over
  lappend slew_summary "round $round: [dict size $drivers] drivers"
  if {[dict size $drivers] == 0} {
    break
  }
  if {$round == $slew_rounds} {
    error "slew: drivers still near the limit after $slew_rounds rounds, see $slew_dir"
  }
  follow_edits
  dict for {instance cell} $drivers {
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_(R|L|SL))$} $cell -> size flavour]
        || ![dict exists $stronger $size]} {
      error "slew: $instance is a $cell, which this stage does not size"
    }
    replace_cell $instance [dict get $stronger $size]_$flavour
  }
  follow_edits -detailed -extract_args [list -ext_model_file $rc_rules]
}
# The edits take every filler out, so the rows are filled again.
if {$round > 1} {
  global_route -end_incremental
  filler_placement $filler_masters
}
puts "slew: [join $slew_summary {, }]"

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
