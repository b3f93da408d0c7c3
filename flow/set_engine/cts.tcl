source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $route_thread_count

# design, with the slow corner alone for the tree
source flow/common/read_lef.tcl
read_longlife_views SS $views_dir
read_db $result_dir/place.odb
read_sdc $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, balanced to
# their pins. They are hung on the register tree after it is built instead,
# at a planned advance.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne $clock_port} {
      error "[$inst getName] is not clocked by $clock_port"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off $clock_port"

# clock gates
# Synthesis gives every gate the smallest size, whose output slew on the
# wire to its first tree buffer is just over the 40 ps clock limit.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_cell} {
    $inst swapMaster $gate_master
  }
}

# tree
# The non-default rules go on by hand below, because the tree builder's own
# rule on the root nets stops the repairs after it (ODB-0445).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree nets, from the clock port down
proc tree_nets {block port} {
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  set trunks {}
  set leaves {}
  set gated {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net behind_gate
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$behind_gate || [string match ICG* $master]}]]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
    if {$behind_gate} {
      lappend gated $net
    }
  }
  return [list $trunks $leaves $gated]
}

lassign [tree_nets $block $clock_port] trunk_nets leaf_nets gated_nets
puts "cts: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets"

# trunk rules
# Every net from the root to the last buffer ahead of the leaf clusters gets
# twice the width and spacing, on M5 and M6 alone.
create_ndr -name $trunk_rule -width [list [join $trunk_layers :] *2] -spacing [list [join $trunk_layers :] *2]
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
set_net_routing -layers [join $trunk_layers -] [get_nets [lmap net $trunk_nets {$net getName}]]

# SRAM clocks
# Each macro is fed from the ungated trunk net whose arrival puts it the
# planned advance ahead of the mean register arrival at SS, two macros at most
# to a net and only on nets with slew to spare for the new load. A buffer at
# the trunk's nearest pin drives M5 and M6 under the trunk rule, with a
# repeater every 40 um at most, to a last buffer beside the macro, which
# alone drives the macro's 25 fF clock pin. The advance is meant to cover the
# macros' 50 ps hold at FF without hold buffers, and the read paths gain it.
set ::clock_tree_built 1
set register_mean [mean_clock_arrival $clock_port]
set sram_buffers {}
set sram_srams {}
set tapped {}
foreach inst $srams {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / 1000.0}]
  set pin_y [expr {$pin_y / 1000.0}]
  set target [expr {$register_mean - $sram_clock_advance}]
  set best {}
  foreach net $trunk_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net in $gated_nets || [llength [lsearch -all -exact $tapped $net]] >= $sram_per_net} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    set slew 0.0
    foreach iterm [$net getITerms] {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    if {$slew > $sram_tap_slew} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / 1000.0}]
      set y [expr {$y / 1000.0}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $sram_reach} {
        continue
      }
      set stages [expr {max(1, int(ceil($distance / $sram_segment)))}]
      set estimate [expr {$arrival + ($stages + 1) * $sram_buffer_delay + $sram_wire_delay * $distance}]
      set miss [expr {abs($estimate - $target)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $estimate $distance $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "no trunk net within $sram_reach um of [$inst getName]"
  }
  lassign $best miss net estimate distance x y
  lappend tapped $net
  $clock_pin connect $net
  set name sram_clock_[llength $sram_srams]
  lappend sram_srams $inst
  set stages [expr {max(1, int(ceil($distance / $sram_segment)))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set location [list [expr {$x + $share * ($pin_x - $x)}] [expr {$y + $share * ($pin_y - $y)}]]
    set cell $sram_tap_buffer
    if {$stage == $stages} {
      set cell $sram_pin_buffer
      set location [list [expr {$pin_x + ($x < $pin_x ? -$sram_buffer_gap : $sram_buffer_gap)}] $pin_y]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/clk"] \
      -location $location -buffer_name ${name}_$stage -net_name ${name}_$stage]
    lappend sram_buffers $buffer
    if {$stage > 0} {
      set segment [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      assign_ndr -ndr $trunk_rule -net [get_full_name $segment]
      set_net_routing -layers [join $trunk_layers -] $segment
    }
  }
  puts [format "cts: %s on %s, %.1f um away, estimated arrival %.1f ps for %.1f" \
    [$inst getName] [$net getName] $distance $estimate $target]
}
detailed_placement
estimate_parasitics -placement
set_dont_touch $sram_buffers

# both corners, with port delays that follow the tree
set view_files [read_longlife_libraries {SS FF} $views_dir]
define_longlife_scenes $view_files $func_sdc
estimate_parasitics -placement
set report [open $report_dir/cts_summary.rpt w]
foreach corner {SS FF} {
  set mean [mean_clock_arrival $clock_port $corner]
  set advances {}
  foreach inst $srams {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins "[$inst getName]/clk"]}
    if {![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
      error "no arrival at [$inst getName]/clk in $corner"
    }
    lappend advances [expr {$mean - ($early + $late) / 2}]
  }
  puts $report [format "%s: mean register clock arrival %.1f ps, SRAM advance %.1f to %.1f ps" \
    $corner $mean [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}
puts $report [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair on both corners
# The shift enable is freed for the repairs, so that scan_en keeps a buffer
# tree and the chain paths get hold repair, and is held at 0 again after.
set cells_before [llength [$block getInsts]]
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $report [format "after repair: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
puts $report [format "other checks: hold WNS %.1f ps at SS, setup WNS %.1f ps at FF" \
  [worst_slack -min -scene SS] [worst_slack -max -scene FF]]
puts $report [format "hold cells %d, %.1f um2, %.2f%% of cell area %.1f um2" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $report [format "cells %d (from %d)" [llength [$block getInsts]] $cells_before]
close $report

report_clock_skew > $report_dir/cts_clock.rpt
report_clock_latency >> $report_dir/cts_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $report_dir/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $report_dir/cts_timing.rpt

write_db $result_dir/cts.odb
