source flow/common/platform.tcl
source flow/common/read_views.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set parasitics $::env(FLAT_PARASITICS)
set thread_count 4
set partitions {u_set_0 u_set_1 u_set_2 u_set_3 u_set_4 u_set_5}
set_thread_count $thread_count
file mkdir $out_dir
file delete -force $out_dir/summary.rpt $out_dir/unannotated.rpt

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

proc wire_capacitances {nets} {
  dict map {name net} $nets {
    get_property $net wire_capacitance
  }
}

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
  set crossing {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        dict set crossing [get_full_name $net] $net
      }
    }
  }
  set bare_wire [wire_capacitances $crossing]
  read_spef $top_spef
  set top_wire [wire_capacitances $crossing]
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
  set flat_wire [wire_capacitances $crossing]
  set ::clock_tree_built 1
  set clocks propagated
}

# constraints
# The top's constraints hold for the whole die. Its port budgets count from
# the mean clock arrival at the top's own registers, as in the top's
# sign-off, where each partition copy is a macro. The clock is cut at the
# copies' clock inputs while the SDC is read, so that the mean leaves their
# registers out, and joined again afterwards.
set partition_clock_loads {}
foreach instance $partitions {
  lappend partition_clock_loads {*}[get_pins -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
}
set_disable_timing $partition_clock_loads
read_sdc constraints/pasiphae_acl.$mode.sdc
read_sdc constraints/pasiphae_acl.scan_ports.sdc

set references {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference ne ""} {
    dict set references $name [list $reference [mean_clock_arrival $name]]
  }
}
unset_disable_timing $partition_clock_loads

# The partitions' SRAMs keep the derates of their own constraints, because
# their views are typical only.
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

# every loaded net annotated
# A net that crosses a partition pin has one part in each file, and the
# annotation report takes it as annotated when either part is there, so each
# such net must also gain wire from both files. The check follows the SDC
# because the ports' loads come with it.
if {$parasitics ne "none"} {
  set missing {}
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && $net ne "NULL" && [get_property $net pin_capacitance] > 0} {
      lappend missing "[get_full_name $net] (no parasitics)"
    }
  }
  dict for {name net} $crossing {
    if {[dict get $top_wire $name] <= [dict get $bare_wire $name]} {
      lappend missing "$name (no part from $top_spef)"
    }
    if {[dict get $flat_wire $name] <= [dict get $top_wire $name]} {
      lappend missing "$name (no part from $partition_spef)"
    }
  }
  if {[llength $missing]} {
    set listing [open $out_dir/unannotated.rpt w]
    puts $listing [join $missing \n]
    close $listing
    error "[llength $missing] loaded nets lack parasitics, all in $out_dir/unannotated.rpt: [join [lrange $missing 0 19] {, }]"
  }
  set annotated "every loaded net annotated"
} else {
  set annotated "no parasitics"
}

# setup at the slow corner, hold at the fast one
set check [expr {$::longlife(role) eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt

# worst slack, total negative slack and failing endpoints by level
set endpoints [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1e9]
set levels [concat $partitions top]
foreach level $levels {
  set worst($level) ""
  set total($level) 0.0
  set count($level) 0
}
set failing 0
foreach path $endpoints {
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
  if {$slack < 0} {
    set total($level) [expr {$total($level) + $slack}]
    incr count($level)
    incr failing
  }
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "flat %s in %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (%s clocks, %s)" \
  $check $mode $corner [worst_slack -$delay] [total_negative_slack -$delay] $failing $clocks $annotated]
dict for {name reference} $references {
  lassign $reference pin mean
  puts $summary [format "%s port budgets from %s, clock at %.1f ps early and %.1f ps late, top registers' mean %.1f ps" \
    $name [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $mean]
}
foreach level $levels {
  if {$worst($level) eq ""} {
    puts $summary [format "%s: no timed endpoint" $level]
  } else {
    puts $summary [format "%s: worst %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $level $worst($level) $total($level) $count($level)]
  }
}
puts $summary [format "cells %d, netlists %s and %s" [llength [get_cells -hierarchical *]] $top_netlist $partition_netlist]
close $summary
