source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_longlife_views TT $views_dir
read_db $result_dir/place.odb
read_sdc $func_sdc
source flow/common/rc.tcl

# power
# Until the workload gives activities, every input toggles in a fifth of the
# cycles and the timer carries that through the logic. The macros take the
# figures that the requirements give for IR analysis.
set_power_activity -input -activity $ir_input_activity
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $ir_macro_power $cell]} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [dict get $ir_macro_power $cell]
  }
}
set report [open $result_dir/reports/ir_estimate.rpt w]
puts $report [format "power at TT with input activity %.2f: %.1f mW, macros by their Liberty" \
  $ir_input_activity [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]]
dict for {cell power} $ir_macro_power {
  puts $report [format "drop with %.1f mW for each %s" [expr {$power * 1e3}] $cell]
}

# static drop, fed over the M6 straps
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -source_type STRAPS}
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> worst] || ![regexp {Average IR drop\s*:\s*(\S+) V} $text -> average]} {
    error "no IR figures for $net"
  }
  set supply $::longlife(voltage)
  puts $report [format "%s: worst %.2f mV (%.2f%% of %.2f V), average %.2f mV" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply [expr {$average * 1e3}]]
}
close $report
