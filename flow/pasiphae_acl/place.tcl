source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/scan.tcl
read_db $result_dir/pdn.odb
read_sdc $func_sdc
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $result_dir/reports
file mkdir $report_dir

swap_scan_flops

# spine and columns from the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set column_low {}
set column_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "set_engine"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> set_number
  set box [$inst getBBox]
  if {$set_number < 3} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
    dict set column_low [expr {$set_number - 3}] [$box xMin]
    dict set column_high [expr {$set_number - 3}] [$box xMax]
  }
}
set die_high_x [[$block getDieArea] xMax]

# span of the partition's key pins, over which columns 1 and 2 place their
# key registers
set key_low 1e12
set key_high -1e12
foreach mterm [[[ord::get_db] findMaster set_engine] getMTerms] {
  if {[string match key_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set key_low [expr {min($key_low, [$box xMin])}]
    set key_high [expr {max($key_high, [$box xMax])}]
  }
}

# placement guidance
# Each unit is found by the names of its registers in the netlist, and takes
# along the logic that feeds only its own registers, which synthesis leaves
# without a unit in its name. Logic that also feeds another unit, a port or a
# partition stays free, so that it can sit between them.
#
# Most units are fenced into a window of the spine whose width follows from
# their area at unit_fill. A window covers the north and south 35% of the
# spine next to the partition pins, and the windows lie west to east with
# gaps. The middle band and the gaps stay free for the delay lines, the event
# registers, shared logic and the repair buffers of the through wires, because
# the legalizer keeps every other cell out of a window.
set unit_fill 0.4
set least_window 10.0
set band [expr {round(($spine_high - $spine_low) * 0.35)}]
set band_rows [expr {2 * $band / double($dbu) - 2.16}]

# units and where their windows go: at the west or east edge, centred on a
# place, ending at a place, just east or just west of another window, or
# filling the space between two windows. Each column's
# registers and merge stand over the key and result pins of its partitions,
# so that the wires into and out of the partitions stay short. The update
# engine stands just west of column 0, and the dependent array fills the
# space between columns 0 and 1: with the engine between them too, the
# array's window was 62% full before repair and the densest part of the
# spine at global route. Both take the whole height of
# the spine but for a strip along each row of partitions, which stays free
# for the wires into the partition pins.
# The core reset synchronizer stays free, so that it stands between the
# registers at both ends of the spine that it resets. A column's registers
# are the arrays indexed by column, and the ends of its sets' command and
# done lines next to the partitions; the event registers are bit vectors
# over all sets and stay free.
set column_pattern {^(column_(key_valid|key_tuple|valid|tag|cmd_[a-z_]+|config_[a-z_]+|read_[a-z_]+|scrub_[a-z_]+|rst_n|default_action|error_action)\[%1$d\]|gen_merge\[%1$d\]\.|gen_set_link\[(%1$d|%2$d)\]\.((cmd_valid|config_write)_line\[%1$d\]|(cmd_done|scrub_done)_line\[0\]))}
set units [list \
  ingress {^ingress_} {edge 0} \
  column_0 [format $column_pattern 0 3] {centre 0} \
  column_1 [format $column_pattern 1 4] {centre 1} \
  column_2 [format $column_pattern 2 5] {centre 2} \
  update {^(u_update_engine|u_register_bridge|u_cfg_reset_sync|core_reset_n|cfg_reset_n)} {before column_0} \
  dependent {^u_dependent_match\.} {between column_0 column_1} \
  output {^(result_|output_)} [list edge $die_high_x]]
set tall_units [list update dependent]
set tall_low [expr {$spine_low + round($pin_strip * $dbu)}]
set tall_high [expr {$spine_high - round($pin_strip * $dbu)}]
set tall_rows [expr {($tall_high - $tall_low) / double($dbu) - 2.16}]

proc data_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "CLK"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc logic_cone {pins} {
  set cone {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend cone $inst
    }
  }
  return $cone
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc band_boxes {low high} {
  return [list \
    [list $low $::spine_low $high [expr {$::spine_low + $::band}]] \
    [list $low [expr {$::spine_high - $::band}] $high $::spine_high]]
}

# Buffers that placement and repair add join no group, and the legalizer
# would throw those that stand in a window out of it. Each joins the group of
# the window it stands in before legalizing.
proc adopt_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopt_buffers: $adopted cells joined the group of their window"
}

proc fence {name cells boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value)}}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# registers of each unit, the rest, and the partitions
set unit_registers [dict create]
set other_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend other_ends $inst
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  # the database keeps the netlist's brackets escaped
  set inst_name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
  set owner {}
  foreach {name pattern place} $units {
    if {[regexp $pattern $inst_name]} {
      set owner $name
      break
    }
  }
  if {$owner eq {}} {
    lappend other_ends $inst
  } else {
    dict lappend unit_registers $owner $inst
  }
}

# logic in more than one cone, or in the cone of a port, stays free
set cone_count [dict create]
foreach inst [concat [logic_cone [all_outputs]] [logic_cone [data_pins $other_ends]]] {
  dict set cone_count $inst 2
}
foreach {name pattern place} $units {
  if {![dict exists $unit_registers $name]} {
    error "no register matches $pattern for unit $name"
  }
  set cone($name) [lsort -unique [logic_cone [data_pins [dict get $unit_registers $name]]]]
  foreach inst $cone($name) {
    dict incr cone_count $inst
  }
}
foreach {name pattern place} $units {
  set cells($name) [dict get $unit_registers $name]
  foreach inst $cone($name) {
    if {[dict get $cone_count $inst] == 1} {
      lappend cells($name) $inst
    }
  }
}

# The inverter that gives a register its true output would stand between
# the register's near and far loads, so it joins the register's window,
# next to the partition pins of a column.
set assigned [dict create]
foreach {name pattern place} $units {
  foreach inst $cells($name) {
    dict set assigned $inst 1
  }
}
foreach {name pattern place} $units {
  foreach register [dict get $unit_registers $name] {
    foreach iterm [$register getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]] && ![dict exists $assigned $inst]} {
          lappend cells($name) $inst
          dict set assigned $inst 1
        }
      }
    }
  }
}

# windows, in the order listed
foreach {name pattern place} $units {
  lassign $place rule first
  set area [cell_area $cells($name)]
  if {$name in $tall_units} {
    set width [expr {max($least_window, $area / $tall_fill / $tall_rows) * $dbu}]
  } else {
    set width [expr {max($least_window, $area / $unit_fill / $band_rows) * $dbu}]
  }
  # a column's window is centred on its partitions' key pins
  if {$rule eq "centre"} {
    set width [expr {max($width, $column_window * $dbu)}]
    set first [expr {[dict get $column_low $first] + ($key_low + $key_high) / 2}]
  }
  switch $rule {
    edge {
      set low [expr {max(0, min($first - $width / 2, $die_high_x - $width))}]
    }
    centre {
      set low [expr {$first - $width / 2}]
    }
    to {
      set low [expr {$first - $width}]
    }
    after {
      set low [lindex $window($first) 1]
    }
    before {
      set low [expr {[lindex $window($first) 0] - $width}]
    }
    between {
      set low [lindex $window($first) 1]
      set width [expr {[lindex $window([lindex $place 2]) 0] - $low}]
      set fill [expr {$area / ($width / double($dbu)) / $tall_rows}]
      if {$fill > $tall_fill_limit} {
        error [format "window %s would be %.0f%% full, over the %.0f%% limit" $name [expr {100 * $fill}] [expr {100 * $tall_fill_limit}]]
      }
    }
  }
  set high [expr {$low + $width}]
  foreach {other span} [array get window] {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      error "window $name overlaps window $other"
    }
  }
  set window($name) [list $low $high]
  if {$name in $tall_units} {
    fence $name $cells($name) [list [list $low $tall_low $high $tall_high]]
  } else {
    fence $name $cells($name) [band_boxes $low $high]
  }
  puts [format "region %s: %d cells, %.0f um2, from %.1f to %.1f um" $name \
    [llength $cells($name)] $area [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# chains by the location of a first placement, which timing-driven
# placement then refines
# Routability-driven placement estimates congestion from global route's own
# capacities, which keep 25% of every layer back, as the global route stage
# does.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_placement -density 0.6
stitch_scan_chains
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.6
estimate_parasitics -placement
report_wns > $report_dir/place_global.rpt
report_tns >> $report_dir/place_global.rpt

# repair
# Repair leaves nets under case analysis alone, so the shift enable is freed
# for it to get its buffer tree, and then held at 0 again as mode func has it.
adopt_buffers
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
adopt_buffers
detailed_placement
estimate_parasitics -placement
repair_timing -setup
adopt_buffers
detailed_placement
check_placement -verbose

# The windows have done their work once the cells are placed. Later repairs
# put buffers on wires that cross them, which the legalizer would push out
# of a window and away from their wire, so the windows are dropped here.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# reports
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_cell_usage > $report_dir/place_cells.rpt

write_db $result_dir/placed.odb
write_def $result_dir/placed.def
