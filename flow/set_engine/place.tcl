source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
source flow/set_engine/scan.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_longlife_views $timing_corner $views_dir
read_db $result_dir/pdn.odb
read_sdc $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report_dir $result_dir/reports
file mkdir $report_dir

# first placement for the scan order
global_placement -density $place_density
stitch_scan_chains $scan_band_height

# timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
report_wns > $report_dir/place_global.rpt
report_tns >> $report_dir/place_global.rpt

# The channel mouths' partial blockages serve the global placer alone, and
# the legality check would count the taps under them as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# repair
# Repair leaves nets under case analysis alone, so the shift enable is freed
# for it to get its buffer tree, and then held at 0 again as mode func has it.
# Every port gets a buffer of its own, so that the top drives and loads one
# known cell.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# Cells that setup repair rebuilt or sized, and the moves that follow, can
# leave slews over the limit, so the limits are repaired once more, with a
# margin for the last legalization.
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_cell_usage > $report_dir/place_cells.rpt

# summary
set block [ord::get_db_block]
set cell_area 0.0
set used_area 0.0
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core_area [expr {[[$block getCoreArea] area] / 1e6}]
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "setup at %s: WNS %.1f ps, TNS %.1f ps" $timing_corner [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "cells %d, cell area %.1f um2, utilization %.2f%% (cells, taps and macros over the core)" \
  $cells $cell_area [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "flavours: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $summary

write_db $result_dir/place.odb
write_def $result_dir/placed.def

# congestion of a trial global route, which is not kept
global_route -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion -verbose
