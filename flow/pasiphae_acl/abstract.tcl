source flow/pasiphae_acl/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_lef $partition_lef
read_db $result_dir/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# signal pins as placed
# Keys come in on the west edge, results leave on the east edge and the
# register port, clocks and resets come up the south edge, so a pin on the
# north edge or inside the die is an error.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set place [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set place [$box yMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set place [$box xMin]
      } else {
        error "pin $name at [um [$box xMin]] [um [$box yMin]] is on neither the west, the east nor the south edge"
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] count low high layers edges
      } else {
        lassign [list 0 $place $place {} {}] count low high layers edges
      }
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {$edge ni $edges} {
        lappend edges $edge
      }
      dict set buses $bus [list [expr {$count + 1}] [expr {min($low, $place)}] [expr {max($high, $place)}] \
        [lsort $layers] $edges]
    }
  }
}

# bumps
# The flow's bump pads are 16 um squares, written with the power grid to
# bumps_NET.vsrc. A pad takes every M9 strap of its net that it covers, over
# the part that it covers, and those pieces become the supply pins.
set pin_layer [$tech findLayer M9]
set pieces [dict create]
set bumps [dict create]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $pin_layer} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set pads [open $result_dir/bumps_$net_name.vsrc]
  set count 0
  dict set pieces $net_name {}
  while {[gets $pads line] >= 0} {
    lassign [split [string map {" " ""} $line] ,] x y size
    if {$size eq ""} {
      continue
    }
    set half [expr {$size / 2.0}]
    set pad [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
    set covered 0
    foreach strap $straps {
      set piece [list [expr {max([lindex $pad 0], [lindex $strap 0])}] [expr {max([lindex $pad 1], [lindex $strap 1])}] \
        [expr {min([lindex $pad 2], [lindex $strap 2])}] [expr {min([lindex $pad 3], [lindex $strap 3])}]]
      if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
        dict lappend pieces $net_name $piece
        incr covered
      }
    }
    if {$covered == 0} {
      error "the $net_name bump at $x $y covers no M9 strap of its net"
    }
    incr count
  }
  close $pads
  if {$count == 0} {
    error "$result_dir/bumps_$net_name.vsrc holds no bump"
  }
  dict set bumps $net_name $count
}

# Every point at which sign-off feeds the grid must lie on a supply pin of its
# net, and every pin must hold one.
set sources [open $result_dir/power_sources.toml]
set text [read $sources]
close $sources
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> list]} {
    error "power_sources.toml has no sources of $net_name"
  }
  set used [dict create]
  set points 0
  foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set inside -1
    set index 0
    foreach piece [dict get $pieces $net_name] {
      lassign $piece x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside $index
        break
      }
      incr index
    }
    if {$inside < 0} {
      error "the $net_name source point at [um $x] [um $y] lies on no supply pin"
    }
    dict set used $inside 1
    incr points
  }
  if {[dict size $used] != [llength [dict get $pieces $net_name]]} {
    error "[expr {[llength [dict get $pieces $net_name]] - [dict size $used]}] $net_name pins hold no source point"
  }
  puts "abstract: $net_name [dict get $bumps $net_name] bumps, [llength [dict get $pieces $net_name]] pins on M9,\
    $points source points on them"
}

# The grid on M8 and M9 is taken out of this session's copy of the block, so
# that the abstract blocks M1 to M7 whole, and goes back in as obstructions
# on its drawn shapes. The supply pins replace the grid's own pins.
set grid_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" in $layers || "M9" in $layers} {
          odb::dbSBox_destroy $wire
        }
      } elseif {[[$wire getTechLayer] getName] in {M8 M9}} {
        lappend grid_shapes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        odb::dbSBox_destroy $wire
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach piece [dict get $pieces $net_name] {
    odb::dbBox_create $bpin $pin_layer {*}$piece
  }
  $bpin setPlacementStatus FIRM
}

set draft $result_dir/$design_name.lef.part
write_abstract_lef -bloat_occupied_layers $draft

# obstructions on M8 and M9
# An M9 strap is left open where a pin covers its whole width.
set full_pins [dict create]
foreach net_name {VDD VSS} {
  foreach piece [dict get $pieces $net_name] {
    dict lappend full_pins [lindex $piece 0],[lindex $piece 2] [list [lindex $piece 1] [lindex $piece 3]]
  }
}
set obstructions [dict create M8 {} M9 {}]
foreach shape $grid_shapes {
  lassign $shape layer x1 y1 x2 y2
  set spans [list [list $y1 $y2]]
  if {$layer eq "M9" && [dict exists $full_pins $x1,$x2]} {
    foreach cut [lsort -integer -index 0 [dict get $full_pins $x1,$x2]] {
      lassign $cut low high
      set kept {}
      foreach span $spans {
        lassign $span from to
        if {$high <= $from || $low >= $to} {
          lappend kept $span
          continue
        }
        if {$low > $from} {
          lappend kept [list $from $low]
        }
        if {$high < $to} {
          lappend kept [list $high $to]
        }
      }
      set spans $kept
    }
  }
  foreach span $spans {
    dict lappend obstructions $layer "     RECT  [um $x1] [um [lindex $span 0]] [um $x2] [um [lindex $span 1]] ;"
  }
}
set draft_file [open $draft]
set lef [read $draft_file]
close $draft_file
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![regexp "\n  OBS\n.*\n    LAYER $layer ;\n" $lef]} {
    error "the abstract does not block $layer"
  }
}
foreach layer {M8 M9} {
  if {[regexp "\n  OBS\n(.*\n)?    LAYER $layer ;\n" $lef]} {
    error "the abstract blocks $layer whole"
  }
}
set added ""
foreach layer {M8 M9} {
  append added "    LAYER $layer ;\n[join [dict get $obstructions $layer] \n]\n"
}
if {![regsub "(\n  OBS\n.*?\n)(  END\nEND $design_name\n)" $lef "\\1$added\\2" lef]} {
  error "no obstruction section in the abstract"
}
set out [open $result_dir/$design_name.lef w]
puts -nonewline $out $lef
close $out
file delete $draft

# size and pin plan
set readme [open $result_dir/README.txt w]
puts $readme "$design_name routed views (checkout-relative paths)"
puts $readme "abstract: $result_dir/$design_name.lef, from the final database"
foreach corner {SS TT FF} {
  puts $readme "timing view $corner: $result_dir/${design_name}_$corner.lib, with the partition's $corner view inside"
}
puts $readme "layout: $result_dir/$design_name.gds, merged with the partitions"
puts $readme [format "size: %.3f x %.3f um (die), origin at the lower left corner, R0 as written" $die_width $die_height]
puts $readme "signal layers M1 to $max_routing_layer, all blocked in the abstract"
puts $readme "power grid on M7 to M9, its M8 and M9 straps obstructions as drawn"
foreach net_name {VDD VSS} {
  puts $readme "supply pins $net_name: [llength [dict get $pieces $net_name]] pieces of M9 under [dict get $bumps $net_name] bumps of 16 um"
}
puts $readme ""
puts $readme [format "%-16s %6s %10s %10s  %s" port shapes "from" "to" "layers, edge (position along the edge in um)"]
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] count low high layers edges
  puts $readme [format "%-16s %6d %10s %10s  %s, %s" $bus $count [um $low] [um $high] [join $layers /] [join $edges /]]
}
close $readme
puts "abstract: [dict size $buses] signal buses, [llength [dict get $obstructions M8]] M8 and\
  [llength [dict get $obstructions M9]] M9 obstructions"
