source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/read_scenes.tcl
set_thread_count $route_thread_count
set start_dir $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
read_db $start_dir/final.odb
read_top_scenes
source flow/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $report_dir/eco_functional_summary.rpt w]

# timing of the released layout
foreach corner {SS FF} {
  read_spef -corner $corner $start_dir/$design_name.$corner.spef
}
puts $summary [format "released: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]

source $patch_file

# nets where the cones meet the design
# An input port's net is taken behind its port buffer, so that the port
# keeps one buffer as its only load.
proc leaf_net {kind first second} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $first]
    if {$bterm eq "NULL"} {
      error "no port $first"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
    return $net
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    error "no instance $first"
  }
  set iterm [$inst findITerm $second]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $first/$second"
  }
  return [$iterm getNet]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each leaf signal reaches the old cones through the layout's buffers. A new
# input is joined to the copy of its signal, on the net of the signal's
# source or of one of those buffers, whose driver lies nearest to it, so
# that it keeps the buffering that the released layout built. Hold buffers
# are not followed, since their delay serves other paths.
proc signal_copies {net} {
  set copies {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend copies [list $net {*}[inst_centre [$iterm getInst]]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {copies x y} {
  set best ""
  set best_distance 1e18
  foreach copy $copies {
    lassign $copy net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

set leaf_copies [dict create]
foreach leaf $eco_leaves {
  lassign $leaf local kind first second
  dict set leaf_copies $local [signal_copies [leaf_net $kind $first $second]]
}

# cells of the cones
# Their inner nets are joined now, and their leaf inputs once they have
# places.
set touched [dict create]
set nets [dict create]
set new_cells {}
set leaf_pins {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  lappend new_cells $inst
  foreach {pin local} $pins {
    if {[dict exists $leaf_copies $local]} {
      lappend leaf_pins [list $inst $pin $local]
      continue
    }
    if {![dict exists $nets $local]} {
      dict set nets $local [odb::dbNet_create $block $local]
    }
    set net [dict get $nets $local]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# changed registers take their new data nets
# A chain of hold buffers that feeds a data pin alone is kept, and the new
# cone drives its first buffer, since it serves the register's hold against
# its own clock, which the ECO does not change.
proc hold_chain_input {iterm} {
  set kept 0
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
    incr kept
  }
  return [list $iterm $kept]
}

set old_nets {}
set root_places {}
set kept_hold_buffers 0
foreach root $eco_roots {
  lassign $root register pin local
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register"
  }
  lassign [hold_chain_input [$inst findITerm $pin]] iterm kept
  incr kept_hold_buffers $kept
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $nets $local]
  lappend root_places [inst_centre $inst]
}

# start places
# Each new cell starts at the mean of the registers that it feeds and the
# nearest copies of its leaf signals, with the new cells' own places taken
# again in each round.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set x 0.0
set y 0.0
foreach place $root_places {
  set x [expr {$x + [lindex $place 0]}]
  set y [expr {$y + [lindex $place 1]}]
}
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [list [expr {$x / [llength $root_places]}] [expr {$y / [llength $root_places]}]]
}
set leaf_inputs [dict create]
foreach item $leaf_pins {
  lassign $item inst pin local
  dict lappend leaf_inputs [$inst getName] $local
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    lassign [dict get $places $name] px py
    set x 0.0
    set y 0.0
    set count 0
    if {[dict exists $leaf_inputs $name]} {
      foreach local [dict get $leaf_inputs $name] {
        lassign [nearest_copy [dict get $leaf_copies $local] $px $py] net cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $places $other_name]} {
          lassign [dict get $places $other_name] cx cy
        } else {
          lassign [inst_centre $other_inst] cx cy
        }
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# leaf inputs join their nearest copies
foreach item $leaf_pins {
  lassign $item inst pin local
  lassign [dict get $places [$inst getName]] x y
  set net [lindex [nearest_copy [dict get $leaf_copies $local] $x $y] 0]
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# dead logic
# A combinational cell whose outputs drive nothing is removed, and the nets
# at its inputs are looked at again. Registers, clock gates, partitions and
# clock nets stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set removed_nets [dict create]
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  if {[dict exists $removed_nets $name]} {
    continue
  }
  set net [$block findNet $name]
  if {![net_is_dead $net]} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    dict set touched [$net getName] $net
    continue
  }
  set inst [lindex $drivers 0]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      dict set removed_nets [$output getName] 1
      dict unset touched [$output getName]
      $iterm disconnect
      odb::dbNet_destroy $output
    }
  }
  odb::dbInst_destroy $inst
  lappend pending {*}$inputs
}
puts $summary [format "patch: %d cells added, %d cells removed, %d nets with changed pins, %d hold buffers kept at data pins" \
  [llength $new_cells] [llength $removed] [dict size $touched] $kept_hold_buffers]
set removed_file [open $report_dir/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# placement of the new cells alone
# Every other cell is locked while the new ones are legalized, and placed
# again after, so that nothing else moves.
proc place_unlocked {keep} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
place_unlocked $new_names
set moved 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {max($moved, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
}
puts $summary [format "legalization: largest move of a new cell %.1f um" [expr {$moved / 1000.0}]]
puts $summary [format "placed: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_placed_timing.rpt

# repair of the new cones
# The untouched nets keep the released extraction and the changed ones are
# estimated. Setup is repaired with the shift enable held at 0, as in the
# layout's own repairs. Hold is left to the repair rounds on the extracted
# routes, because on these mixed parasitics the hold repair buffered paths
# that met hold after extraction.
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
repair_design
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
repair_timing -setup -setup_margin $eco_setup_margin

# cells that the repair added or resized are placed, with the rest locked
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
place_unlocked $changed
puts $summary [format "repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d cells added or resized" \
  [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF] [dict size $changed]]

# routing of the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_functional_congestion.rpt
filler_placement $filler_masters
global_connect
detailed_route -output_drc $report_dir/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1

# hold of the new cones on the extracted routes
# A hold miss through a new cone is mended by buffers in front of the cone's
# input on the early path, one a round, so that the late paths through the
# cone's other inputs keep their delay. Misses that pass no new cell are left
# alone: the released layout met them.
set rc_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rc_rules -for_timing
puts $summary [format "routed: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
foreach corner {SS FF} {
  set_mode $corner
  unset_case_analysis [get_ports $scan_enable]
}
set masters_routed [dict create]
foreach inst [$block getInsts] {
  dict set masters_routed [$inst getName] [[$inst getMaster] getName]
}
set hold_buffers [dict create]
for {set round 0} {$round < 12} {incr round} {
  set inserted 0
  foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin \
      -group_path_count 500 -endpoint_path_count 1] {
    set load ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string match eco_cell_*/* $name] && [get_property $pin direction] eq "input"} {
        set load $pin
        break
      }
    }
    if {$load eq ""} {
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name eco_hold -net_name eco_hold_net]
    dict set hold_buffers [get_full_name $buffer] 1
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
set hold_worst [worst_slack -min -scene FF]
foreach corner {SS FF} {
  set_mode $corner
  set_case_analysis 0 [get_ports $scan_enable]
}
puts $summary [format "hold buffers: %d in %d rounds, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [dict size $hold_buffers] $round [worst_slack -max -scene SS] $hold_worst]

# slew and load on the extracted routes
# The cones' slew was repaired on estimated wires, which can come out a
# little shorter than the routes.
repair_design
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_routed $name] || [dict get $masters_routed $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts $summary [format "after the repair on the routes: %d cells added or resized, setup WNS %.1f ps at SS" \
  [dict size $changed] [worst_slack -max -scene SS]]

# the hold buffers and the cells that the repair changed are placed and their
# nets routed, with the rest kept
if {[dict size $changed] > 0} {
  set touched [dict create]
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  place_unlocked $changed
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  detailed_route -output_drc $report_dir/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1
}
detailed_route -check_only -output_drc $report_dir/eco_functional_check.rpt
set violations 0
set report [open $report_dir/eco_functional_check.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set opens [check_wiring]
puts $summary "router violations $violations, wiring faults $opens"
close $summary

write_db $result_dir/eco.odb
write_def $result_dir/eco.def
puts "eco_functional: [llength $new_cells] added, [llength $removed] removed, $violations router violations, $opens wiring faults"
