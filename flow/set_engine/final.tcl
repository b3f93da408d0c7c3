source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

# design and both corners
source flow/common/read_lef.tcl
read_longlife_views SS $views_dir
read_db $result_dir/eco.odb
set view_files [read_longlife_libraries {SS FF} $views_dir]
set ::clock_tree_built 1
define_longlife_scenes $view_files $func_sdc
set report_dir $result_dir/reports
file mkdir $report_dir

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
set srams [get_cells -of_objects [get_pins -of_objects [get_nets -hierarchical sram_clock_*] -filter "name == clk"]]
foreach corner {SS FF} {
  set mean [mean_clock_arrival $clock_port $corner]
  set advances {}
  foreach sram $srams {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins -of_objects $sram -filter "name == clk"]}
    if {![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $sram] in $corner"
    }
    lappend advances [expr {$mean - ($early + $late) / 2}]
  }
  puts $summary [format "mean register clock arrival at %s: %.1f ps, SRAM advance %.1f to %.1f ps" \
    $corner $mean [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing_report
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

# trunk wire
# Trunk nets carry the trunk rule. Their wire is summed by layer from the
# drawn routes.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
with_output_to_variable wires {report_wire_length -net $trunk_nets -detailed_route -verbose}
set wire_report [open $report_dir/final_trunks.rpt w]
puts $wire_report $wires
close $wire_report
set trunk_wire 0.0
set all_wire 0.0
foreach {line layer length} [regexp -all -inline -line {^\s*Layer (\S+)\s*:\s*([0-9.]+)um} $wires] {
  set all_wire [expr {$all_wire + $length}]
  if {$layer in $trunk_layers} {
    set trunk_wire [expr {$trunk_wire + $length}]
  }
}
if {$all_wire <= 0} {
  error "no trunk wire found in the routes"
}
puts $summary [format "trunk nets: %d, %.1f um of wire, %.2f%% on %s" \
  [llength $trunk_nets] $all_wire [expr {100.0 * $trunk_wire / $all_wire}] [join $trunk_layers " and "]]

# area
set cell_area 0.0
set used_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / 1e6}]
puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "cells %d, cell area %.1f um2, utilization %.2f%% (cells, taps and macros over the core)" \
  $cells $cell_area [expr {100.0 * $used_area / $core_area}]]
close $summary

# netlist with the scan chains, without fill
write_verilog -remove_cells $filler_masters $result_dir/final.v
write_def $result_dir/final.def
