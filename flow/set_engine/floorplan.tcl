source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

# design and views
source flow/common/read_lef.tcl
read_longlife_views $timing_corner $views_dir
read_verilog $netlist
link_design $design_name
read_sdc $func_sdc
source flow/common/rc.tcl

# outline
# The core stands a little inside the die, so that no rail reaches the edge
# where the top's own rows may meet a mirrored copy.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $tracks_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# macro roles
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_role {inst} {
  set name [$inst getName]
  if {![regexp $::macro_lane_pattern $name -> lane]} {
    error "macro $name names no lane"
  }
  set bank 0
  regexp $::macro_bank_pattern $name -> bank
  set half [expr {[regexp $::macro_high_pattern $name] ? "high" : "low"}]
  return [list $lane $bank $half]
}

set block [ord::get_db_block]
set rule_macros {}
set tree_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $rule_macro} {
    lappend rule_macros [concat [macro_role $inst] [list $inst]]
  } elseif {$master eq $tree_macro} {
    lappend tree_macros [concat [macro_role $inst] [list $inst]]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] of $master has no place in this floorplan"
  }
}
if {[llength $rule_macros] != 4 * $lanes || [llength $tree_macros] != $lanes} {
  error "expected [expr {4 * $lanes}] $rule_macro and $lanes $tree_macro, found [llength $rule_macros] and [llength $tree_macros]"
}

# rule banks along the north edge
# Each bank is a low half mirrored MY and a high half in R0, with their pins
# facing one channel, because every codeword takes bits from both halves.
# Backs of neighbouring banks stand one M4 spacing apart, because the
# macros' M4 obstructions reach their edges, so the rest of the spare width
# goes to the channels.
set rule_master [[lindex $rule_macros 0 end] getMaster]
set rule_width [expr {[$rule_master getWidth] / 1000.0}]
set rule_height [expr {[$rule_master getHeight] / 1000.0}]
set bank_count [expr {2 * $lanes}]
set channel_width [snap_down [expr {($die_width - 2 * $core_margin_x - 2 * $bank_count * $rule_width - 2 * $bank_count * $macro_step_x) / $bank_count}] $macro_step_x]
if {$channel_width - 2 * $macro_halo < $min_row_width} {
  error "pin channels of $channel_width um leave rows under $min_row_width um"
}
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / 1000.0}]
set core_right [expr {[$core_box xMax] / 1000.0}]
set core_bottom [expr {[$core_box yMin] / 1000.0}]
set core_top [expr {[$core_box yMax] / 1000.0}]
set rule_y [snap_down [expr {$core_top - $rule_height}] $macro_step_y]
set x $core_left
set channels {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bank 0} {$bank < 2} {incr bank} {
    foreach half {low high} orientation {MY R0} {
      set found {}
      foreach entry $rule_macros {
        if {[lrange $entry 0 2] eq [list $lane $bank $half]} {
          set found [lindex $entry end]
        }
      }
      if {$found eq {}} {
        error "no $rule_macro for lane $lane bank $bank $half half"
      }
      if {$half eq "low" && $x > $core_left} {
        set x [expr {$x + $macro_gap}]
      }
      set x [snap_up $x $macro_step_x]
      place_macro -macro_name [$found getName] -location [list $x $rule_y] -orientation $orientation -exact
      set x [expr {$x + $rule_width}]
      if {$half eq "low"} {
        lappend channels [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
      }
    }
  }
}
if {$x > $core_right + 1e-6} {
  error "rule banks reach $x um, the core ends at $core_right um"
}

# channel mouths
# All wires of a bank's 532 macro pins turn out of the channel's lower end,
# where the first placements were most crowded, so cells there are held to
# part of the room.
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left [expr {$rule_y - $mouth_depth}] $right [expr {$rule_y + $mouth_depth}]] \
    -max_density $mouth_density
}

# tree macros on the west and east edges, pins facing inward
set tree_master [[lindex $tree_macros 0 end] getMaster]
set tree_width [expr {[$tree_master getWidth] / 1000.0}]
set tree_height [expr {[$tree_master getHeight] / 1000.0}]
foreach entry $tree_macros {
  set lane [lindex $entry 0]
  set inst [lindex $entry end]
  set tree_y [snap_up $core_bottom $macro_step_y]
  if {$lane == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $tree_y] -orientation MY -exact
  } else {
    set tree_x [snap_down [expr {$core_right - $tree_width}] $macro_step_x]
    place_macro -macro_name [$inst getName] -location [list $tree_x $tree_y] -orientation R0 -exact
  }
}
foreach inst [concat [lmap e $rule_macros {lindex $e end}] [lmap e $tree_macros {lindex $e end}]] {
  $inst setPlacementStatus FIRM
}
set band [expr {$rule_y - $tree_y - $tree_height}]
puts [format "floorplan: pin channels %.3f um, band between tree and rule macros %.3f um" $channel_width $band]

# taps
# Row pieces too short for a tap are dropped, since signoff's tap rule
# counts every cell.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# pins
# Lane pins stand on the lane's half of the south edge, the rest anywhere on
# it between the tree macros. Scan chain k gets the k-th quarter, so that
# chains stitched by location start and end near their pins.
proc port_bits {name} {
  set bits [get_ports -quiet "$name\[*\]"]
  if {[llength $bits] == 0} {
    set bits [get_ports -quiet $name]
  }
  return $bits
}

set pin_west [expr {$core_left + $tree_width + $pin_corner_margin}]
set pin_east [expr {$core_right - $tree_width - $pin_corner_margin}]
set placed_ports {}
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_pins {}
}
foreach bus $lane_buses {
  set bits [port_bits $bus]
  if {[llength $bits] == 0 || [llength $bits] % $lanes} {
    error "lane bus $bus has [llength $bits] bits"
  }
  set per_lane [expr {[llength $bits] / $lanes}]
  foreach port $bits {
    set index 0
    regexp {\[([0-9]+)\]$} [get_name $port] -> index
    set lane [expr {$index / $per_lane}]
    lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $port]]
  }
}
foreach bus $lane_event_buses {
  foreach port [port_bits $bus] {
    regexp {\[([0-9]+)\]$} [get_name $port] -> index
    if {$index < $lanes} {
      lset lane_pins $index [concat [lindex $lane_pins $index] [list $port]]
    }
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set from [expr {$pin_west + $lane * ($pin_east - $pin_west) / $lanes}]
  set to [expr {$pin_west + ($lane + 1) * ($pin_east - $pin_west) / $lanes}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $from $to] -pin_names [lindex $lane_pins $lane]
  lappend placed_ports {*}[lindex $lane_pins $lane]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set from [expr {$pin_west + $chain * ($pin_east - $pin_west) / $scan_chain_count}]
  set to [expr {$pin_west + ($chain + 1) * ($pin_east - $pin_west) / $scan_chain_count}]
  set ports [get_ports -quiet [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]]
  if {[llength $ports] != 2} {
    error "no $scan_in_port\[$chain\] or $scan_out_port\[$chain\] port"
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $from $to] -pin_names $ports
  lappend placed_ports {*}$ports
}
set other_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $placed_ports $port] < 0} {
    lappend other_ports $port
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $pin_west $pin_east] -pin_names $other_ports
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude [format "bottom:0-%.3f" $pin_west] \
  -exclude [format "bottom:%.3f-%.3f" $pin_east $die_width]

# scan flops
source flow/set_engine/scan.tcl
swap_scan_flops

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
}
set core [expr {[[$block getCoreArea] area] / 1e6}]
set utilization [expr {100.0 * $used / $core}]
puts [format "floorplan: die %.3f x %.3f um, cells, taps and macros %.0f um2, utilization %.2f%%, %.0f um2 at %.1f%%" \
  $die_width $die_height $used $utilization [expr {$used * 100.0 / $target_utilization}] $target_utilization]

file mkdir $result_dir
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
