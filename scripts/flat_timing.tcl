source flow/common/platform.tcl
source flow/common/read_views.tcl

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set parasitics $::env(FLAT_PARASITICS)
set thread_count 4
set partitions {u_set_0 u_set_1 u_set_2 u_set_3 u_set_4 u_set_5}
set_thread_count $thread_count
file mkdir $out_dir

# design
# No LEF is read, so the netlists link from Liberty alone and the partition
# is its own netlist, never the abstract that the top's layout places.
foreach path [list $top_netlist $partition_netlist] {
  if {![file exists $path]} {
    error "no netlist $path"
  }
}
read_longlife_views $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design pasiphae_acl

# parasitics
# FLAT_PARASITICS is "none" for a dry run on netlists without a layout, and
# otherwise holds the top's SPEF and the partition's, read once per copy.
if {$parasitics eq "none"} {
  set clocks ideal
} else {
  lassign $parasitics top_spef partition_spef
  foreach path [list $top_spef $partition_spef] {
    if {![file exists $path]} {
      error "no parasitics $path"
    }
  }
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
  set ::clock_tree_built 1
  set clocks propagated
}

# constraints
# The top's constraints hold for the whole die. The partitions' SRAMs keep the
# derates of their own constraints, because their views are typical only.
read_sdc constraints/pasiphae_acl.func.sdc
set sram_cells [get_lib_cells [lmap name $::longlife(srams) {string cat */ $name}]]
set_timing_derate -late -cell_delay $::longlife(sram_late) $sram_cells
set_timing_derate -early -cell_delay $::longlife(sram_early) $sram_cells
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# A session that reads netlists alone times the inputs of a gate that carry
# one signal as switching together, which the levels' own timing and
# sign-off do not, so it is turned off to compare like with like.
set_joint_inputs 0

# setup at the slow corner, hold at the fast one
set check [expr {$::longlife(role) eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt

# worst slack, total negative slack and failing endpoints by level
set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0]
set levels [concat $partitions top]
foreach level $levels {
  set worst($level) ""
  set total($level) 0.0
  set count($level) 0
}
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  set level top
  foreach instance $partitions {
    if {[string match $instance/* $endpoint]} {
      set level $instance
    }
  }
  set slack [get_property $path slack]
  if {$worst($level) eq "" || $slack < $worst($level)} {
    set worst($level) $slack
  }
  set total($level) [expr {$total($level) + $slack}]
  incr count($level)
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "flat %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (%s clocks, parasitics %s)" \
  $check $corner [worst_slack -$delay] [total_negative_slack -$delay] [llength $failing] $clocks \
  [expr {$parasitics eq "none" ? "none" : "read"}]]
foreach level $levels {
  if {$count($level) == 0} {
    puts $summary [format "%s: no failing endpoint" $level]
  } else {
    puts $summary [format "%s: worst %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $level $worst($level) $total($level) $count($level)]
  }
}
puts $summary [format "cells %d, netlists %s and %s" [llength [get_cells -hierarchical *]] $top_netlist $partition_netlist]
close $summary
