source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
source flow/common/clock_tree.tcl
set_thread_count $route_thread_count

read_db $result_dir/placed.odb
read_sdc $func_sdc
read_sdc constraints/pasiphae_acl.scan_ports.sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# partition clock pins off the tree
# The tree builder balances a partition's pin by an insertion delay between
# the early and the late one of its view, which left the partition's
# registers about 110 ps behind the top's at SS. The pins are hung on the
# built tree instead, each where its late insertion delay lands the
# partition's registers on the mean arrival of the top's registers.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "set_engine"} {
    set clock_pin [$inst findITerm core_clk]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "core_clk"} {
      error "[$inst getName] is not clocked by core_clk"
    }
    $clock_pin disconnect
    lappend partitions $inst
  }
}
puts "cts: [llength $partitions] partition clock pins taken off core_clk"

# trees
# The non-default rules go on by hand below, because the tree builder's own
# rule on the root nets stops the repairs after it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -apply_ndr none
set_propagated_clock [all_clocks]

# trunk rules
# Every net from a root to the last buffer ahead of the leaf clusters gets
# twice the width and spacing, on M6 and M7 alone.
set trunk_count 0
foreach port $clock_ports {
  lassign [clock_tree_nets $block $port] trunk_nets leaf_nets
  if {[llength $trunk_nets]} {
    rule_trunk_nets $trunk_nets $trunk_rule $trunk_layers
  }
  incr trunk_count [llength $trunk_nets]
  puts "cts: $port has [llength $trunk_nets] trunk nets and [llength $leaf_nets] leaf nets"
}

# partition clocks
# The late insertion delay is the view's max_clock_tree_path at a sharp edge.
proc partition_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    error "no max_clock_tree_path in $lib"
  }
  return [lindex [split $values ,] 3]
}
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk]
set insertion [expr {$partition_lib eq "" ? 0.0 : [partition_insertion $partition_lib]}]
set target [expr {$register_mean - $insertion}]

# Each partition gets a chain of buffers of its own from the root buffer's
# output, along the spine and then across to its pin, a buffer every
# partition_clock_segment um on the trunk layers. The root is the earliest
# point of the tree, so the chains land the partitions' registers as near
# the target as the distance allows. The chains run up the channel along
# its strap pair, where the channel's rails meet the straps' stacks, and the
# k-th of n chains puts its buffers k/(n+1) of a segment along each segment.
# With the first buffers on the root, the six chain heads, the delay buffers
# below and the root stood on one spot at the die's south edge, and with
# every chain's buffers at the middle of their segments, six stood together
# at the channel's east side: both were the worst drop of the die.
set port_net [[$block findBTerm core_clk] getNet]
set root_buffer {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq {}} {
  error "core_clk drives no root buffer"
}
set root_net {}
foreach iterm [$root_buffer getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set root_net [$iterm getNet]
  }
}
set box [$root_buffer getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
# the channel that holds the root, between the nearest partitions on either
# side; the root's own x where none stands on a side
set channel_west -1.0e9
set channel_east 1.0e9
foreach inst $partitions {
  set part_box [$inst getBBox]
  if {[$part_box xMax] / 1000.0 <= $root_x} {
    set channel_west [expr {max($channel_west, [$part_box xMax] / 1000.0)}]
  }
  if {[$part_box xMin] / 1000.0 >= $root_x} {
    set channel_east [expr {min($channel_east, [$part_box xMin] / 1000.0)}]
  }
}
set chain_x [expr {$channel_west > -1.0e9 && $channel_east < 1.0e9 ? ($channel_west + $channel_east) / 2.0 : $root_x}]
puts [format "cts: root at %.2f %.2f um, chains up x = %.2f um" $root_x $root_y $chain_x]
# Each chain runs from the root to the middle of the spine, along it and
# across to the pin, so that its buffers stand on rows of the spine or the
# channel and never over a partition.
set spine_middle [expr {([[[$block findInst u_set_0] getBBox] yMin] + [[[$block findInst u_set_3] getBBox] yMax]) / 2000.0}]
proc point_along {legs along} {
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$along <= $length || $leg eq [lindex $legs end]} {
      set share [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set along [expr {$along - $length}]
  }
}
set partition_buffers {}
set partition_nets {}
set chain_index 0
foreach inst $partitions {
  incr chain_index
  set chain_share [expr {double($chain_index) / ([llength $partitions] + 1)}]
  set clock_pin [$inst findITerm core_clk]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set legs [list \
    [list $root_x $root_y $chain_x $root_y] \
    [list $chain_x $root_y $chain_x $spine_middle] \
    [list $chain_x $spine_middle $pin_x $spine_middle] \
    [list $pin_x $spine_middle $pin_x $pin_y]]
  set distance 0.0
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set distance [expr {$distance + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set stages [expr {max(1, int(ceil($distance / $partition_clock_segment)))}]
  $clock_pin connect $root_net
  set loads [list "[$inst getName]/core_clk"]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    lassign [point_along $legs [expr {$distance * ($stage - 1 + $chain_share) / $stages}]] x y
    set name "[$inst getName]_clock_$stage"
    set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name $name]
    lappend partition_buffers $buffer
    set buffer_name [get_full_name $buffer]
    lappend partition_nets [get_full_name [get_nets -of_objects [get_pins $buffer_name/Y]]]
    set loads [list "$buffer_name/A"]
  }
  puts [format "cts: %s clock over %d buffers and %.1f um from the root" [$inst getName] $stages $distance]
}
detailed_placement
estimate_parasitics -placement

# register tree delay
# The chains cannot reach the partitions as early as the target, so the
# top's register tree is delayed instead, by buffers between the root and
# the tree, until the top's registers meet the partitions' mean. The buffers
# stand register_delay_spacing um apart up the channel from the root, each
# on rails of its own.
proc partition_mean {partitions insertion} {
  set sum 0.0
  foreach inst $partitions {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise] + $insertion}]
  }
  return [expr {$sum / [llength $partitions]}]
}
set chain_heads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] in [lmap buffer $partition_buffers {get_full_name $buffer}]} {
    lappend chain_heads [$iterm getInst]
  }
}
set lag [expr {[partition_mean $partitions $insertion] - $register_mean}]
set delay_buffers 0
while {$lag > $register_delay_step / 2 && $delay_buffers < $register_delay_limit} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $chain_heads} {
      lappend loads [$iterm getName]
    }
  }
  set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $loads \
    -location [list $chain_x [expr {$root_y + ($delay_buffers + 1) * $register_delay_spacing}]] \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  lappend partition_buffers $buffer
  lappend partition_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk]
  set lag [expr {[partition_mean $partitions $insertion] - $register_mean}]
}
puts [format "cts: %d delay buffers ahead of the register tree, top registers %.1f ps, partitions' registers %.1f ps" \
  $delay_buffers $register_mean [partition_mean $partitions $insertion]]
foreach inst $partitions {
  puts [format "cts: %s clock pin arrival %.1f ps, registers inside about %.1f ps" [$inst getName] \
    [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise] \
    [expr {[get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise] + $insertion}]]
}
set_dont_touch $partition_buffers
rule_trunk_nets [lmap name $partition_nets {[ord::get_db_block] findNet $name}] $trunk_rule $trunk_layers

# both corners, with port delays that follow the tree
read_top_scenes
estimate_parasitics -placement
set report [open $report_dir/cts_summary.rpt w]
puts $report [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# repair on both corners
# The shift enable is freed for the buffer tree and for the hold repair of
# the chain paths. Setup is repaired with it held at 0, as mode func has it,
# because its paths into every flop's SE pin are false there; taken as real,
# they made the repair give the target up and leave the column hops with
# chains of 14 small buffers.
set cells_before [llength [$block getInsts]]
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_design
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
repair_timing -setup -setup_margin $setup_margin
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_timing -hold -hold_margin $hold_margin
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
puts $report [format "after repair: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
puts $report [format "cells %d (from %d)" [llength [$block getInsts]] $cells_before]
close $report

report_clock_skew > $report_dir/cts_clock.rpt
report_clock_latency >> $report_dir/cts_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $report_dir/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $report_dir/cts_timing.rpt

write_db $result_dir/cts.odb
