source flow/set_engine/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_db $result_dir/eco.odb

# routed abstract for the top
write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef

# clock insertion of each view
# write_timing_model gives the tree's delay as the clock pin's
# min_clock_tree_path and max_clock_tree_path arcs, read here at the
# sharpest clock edge of their tables.
proc clock_tree_delays {lib} {
  set fh [open $lib]
  set text [read $fh]
  close $fh
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*\"?$kind\"?\\s*;(.*?)\}\\s*\}" $text -> body]} {
      error "$lib has no $kind arc"
    }
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [regexp -inline {values\s*\(([^)]*)\)} $body] 1]]
    lappend delays [lindex $values 0]
  }
  return $delays
}

# size and pin plan for the top
set block [ord::get_db_block]
set widths [dict create]
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} bus
  dict incr widths $bus
}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  set index 0
  regexp {\[([0-9]+)\]$} $name -> index
  if {$bus in $lane_buses} {
    set bus "$bus lane [expr {$index / ([dict get $widths $bus] / $lanes)}]"
  } elseif {$bus in $lane_event_buses && $index < $lanes} {
    set bus "$bus lane $index"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
      set y [expr {[$shape yMin] / 1000.0}]
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] count low high layers edges
      } else {
        lassign [list 0 $x $x {} {}] count low high layers edges
      }
      if {$layer ni $layers} {
        lappend layers $layer
      }
      set edge [expr {$y < 0.001 ? "south" : "other"}]
      if {$edge ni $edges} {
        lappend edges $edge
      }
      dict set buses $bus [list [expr {$count + 1}] [expr {min($low, $x)}] [expr {max($high, $x)}] $layers $edges]
    }
  }
}
set readme [open $result_dir/README.txt w]
puts $readme "$design_name routed views (checkout-relative paths)"
puts $readme "abstract: $result_dir/$design_name.lef, from the routed database"
foreach corner {SS TT FF} {
  set lib $result_dir/${design_name}_$corner.lib
  lassign [clock_tree_delays $lib] early late
  puts $readme [format "timing view %s: %s, clock insertion %.1f ps early, %.1f ps late" $corner $lib $early $late]
}
puts $readme "layout: $result_dir/$design_name.gds, $result_dir/eco.def"
puts $readme [format "size: %.3f x %.3f um (die), core inset %.3f um left and right, %.3f um top and bottom" \
  $die_width $die_height $core_margin_x $core_margin_y]
puts $readme "origin at the lower left corner, pins on the south edge, R0 as written"
puts $readme "supply pins: VDD and VSS straps on $supply_pin_layer across the whole width, a pair every $strap_m6_pitch um"
puts $readme "signal layers M1 to $max_routing_layer, all blocked in the abstract"
puts $readme ""
puts $readme [format "%-24s %6s %10s %10s  %s" port shapes "x from" "x to" "layers, edges"]
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] count low high layers edges
  puts $readme [format "%-24s %6d %10.3f %10.3f  %s, %s" $bus $count $low $high [join $layers /] [join $edges /]]
}
close $readme
