source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_longlife_views $timing_corner $views_dir
read_db $result_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The partition keeps 0.6% of static drop (4.2 mV at TT). With M1 rails alone
# and straps every 8.64 um, the drop estimate averaged 6.8 mV, so the rails
# are doubled on M2 and the straps stand close: a VDD and a VSS strap every
# 2.16 um on M5 and every 4.32 um on M6, on the tracks and in step with the
# rows. The M5 and M6 straps run over the macros too, whose M1 to M4 are
# blocked, and the M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 8}] -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -offset [expr {$strap_m6_pitch / 8}] -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply bars on M4 meet the M5 straps above them
define_pdn_grid -name macros -macro -cells [list $rule_macro $tree_macro] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def

# early abstract for the top, with the final outline, pins and supply straps
write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef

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
puts $readme "$design_name abstract: $result_dir/$design_name.lef (checkout-relative)"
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
