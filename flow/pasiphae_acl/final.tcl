source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
read_db $result_dir/eco.odb
read_top_scenes
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold
# the same figures.
set rc_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rc_rules
foreach corner {SS TT FF} {
  write_spef $result_dir/$design_name.$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $result_dir/$design_name.$corner.spef
}

# timing
set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -scene SS] [total_negative_slack -max -scene SS]]
puts $summary [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
puts $summary [format "hold at SS: WNS %.1f ps; setup at FF: WNS %.1f ps" [worst_slack -min -scene SS] [worst_slack -max -scene FF]]
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $timing_report
report_clock_skew >> $timing_report
report_clock_latency >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# clock pin slew
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
puts $summary [format "clock pin slew: worst %.1f ps over both corners" $worst_clock_slew]

# cells
set cell_area 0.0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $summary [format "cells %d, cell area %.1f um2, %.1f%% SLVT" $cells $cell_area \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $summary

# netlist with the scan chains, without fill
write_verilog -remove_cells $filler_masters $result_dir/final.v
write_db $result_dir/final.odb
write_def $result_dir/final.def
