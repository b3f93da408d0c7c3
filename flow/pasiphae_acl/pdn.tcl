source flow/pasiphae_acl/read_design.tcl
read_db $result_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition centres
# Sign-off's drop analysis feeds a partition's current in at the middle of
# each of its M6 supply pins, which all lie on the partition's centre line.
# The M7 and M9 straps repeat at the partitions' column pitch, so that every
# partition sees the same straps around that line.
set centre_x {}
set centre_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "set_engine"} {
    set box [$inst getBBox]
    lappend centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set centre_x [lsort -real -unique $centre_x]
set centre_y [lsort -real -unique $centre_y]
if {[llength $centre_x] != 3 || [llength $centre_y] != 2} {
  error "expected partitions in 3 columns and 2 rows, found centres at x $centre_x and y $centre_y"
}
set column_pitch [expr {[lindex $centre_x 1] - [lindex $centre_x 0]}]
set row_pitch [expr {[lindex $centre_y 1] - [lindex $centre_y 0]}]
set first_x [lindex $centre_x 0]
set first_y [lindex $centre_y 0]

# offset of a strap pair's first strap, so that the pair straddles first_x
proc pair_offset {pitch width spacing} {
  set centre [expr {$::first_x - ($width + $spacing) / 2.0}]
  return [format %.3f [expr {fmod($centre, $pitch)}]]
}

# core grid
# Rails on M1 and M2 in the spine and channels, straps on M7 (north-south),
# M8 (east-west) and M9 (north-south). Widths and pitches are derived in
# doc/plan_floorplan.rst. M7 and M9 straps come in VDD-VSS pairs on a pitch
# that divides the column pitch, with a pair astride each partition's centre
# line. The M7 pitch divides it an odd number of times, so that no pair
# stands in the middle of a channel, where the register port's pins come up
# to the south edge and met a pair's via stacks on the edge rail.
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch [expr {$column_pitch / 19}]
set m8_width 1.8
set m8_spacing 1.2
set m9_width 1.8
set m9_pitch [expr {$column_pitch / 36}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
if {$m9_spacing < 1.0} {
  error "M9 straps of $m9_width um on a $m9_pitch um pair pitch stand $m9_spacing um apart, under the 1.0 um that wide straps need"
}
define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# rail shunts and M4 ties
# Stacks from every rail to M7 landed on M4 and M6 at every rail under every
# strap, and global route's congestion gathered beside the straps. Each M7
# strap now has an M3 shunt under its centre line that every rail of its net
# joins through V2, and the shunts reach the strap through M4 ties at every
# second rail of the net. The kit's V5 rule allows one cut in a stack this
# narrow, so the stacks' count sets their share of the drop.
set m3_width 0.162
set tie_width 0.024
set tie_pitch 1.08
set pair_step [expr {$m7_width + $m7_spacing}]
set m7_offset [pair_offset $m7_pitch $m7_width $m7_spacing]
add_pdn_stripe -grid top -layer M3 -width $m3_width -spacing [expr {$pair_step - $m3_width}] -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M4 -width $tie_width -spacing [expr {$tie_pitch / 2.0 - $tie_width}] \
  -pitch $tie_pitch -offset 0.5 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# edge straps
# Where a pair's outer strap would stand off the die, the pair keeps only its
# inner one, and the cells along that edge, the key inputs' hold buffers in
# the west and the results' in the east, were fed by the other net's strap
# over 11 um of rail. The missing net gets a strap of its own on the pair's
# inner side there, at the pair's spacing.
# Where the pair's outer strap would stand left of the die's edge, pdngen
# starts the pairs a pitch later, so the pair's inner strap is added too.
set west_pair [expr {fmod($first_x, $m7_pitch)}]
if {$west_pair - $pair_step / 2.0 - $m7_width / 2.0 < 0} {
  if {$west_pair - $pair_step / 2.0 < 0} {
    set inner_offset [format %.3f [expr {$west_pair + 0.5 * $pair_step}]]
    add_pdn_stripe -grid top -layer M3 -width $m3_width -pitch $m7_pitch -number_of_straps 1 -nets VSS \
      -offset $inner_offset
    add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -number_of_straps 1 -nets VSS \
      -offset $inner_offset
  }
  set edge_offset [format %.3f [expr {$west_pair + 1.5 * $pair_step}]]
  add_pdn_stripe -grid top -layer M3 -width $m3_width -pitch $m7_pitch -number_of_straps 1 -nets VDD \
    -offset $edge_offset
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -number_of_straps 1 -nets VDD \
    -offset $edge_offset
}
set east_pair [expr {$first_x + floor(($die_width - $first_x) / $m7_pitch) * $m7_pitch}]
if {$east_pair + $pair_step / 2.0 + $m7_width / 2.0 > $die_width} {
  set edge_offset [format %.3f [expr {$east_pair - 1.5 * $pair_step}]]
  add_pdn_stripe -grid top -layer M3 -width $m3_width -pitch $m7_pitch -number_of_straps 1 -nets VSS \
    -offset $edge_offset
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -number_of_straps 1 -nets VSS \
    -offset $edge_offset
}

# channel straps
# The M7 pairs nearest a channel straddle the partitions' edges, where no
# stack fits, so each channel gets a pair of its own down its centre line,
# with shunts under it. The register port's pins keep clear of that line.
foreach x [lrange $centre_x 0 end-1] {
  set channel_centre [expr {$x + $column_pitch / 2.0}]
  foreach net_name {VDD VSS} side {-0.5 0.5} {
    set strap_offset [format %.3f [expr {$channel_centre + $side * $pair_step}]]
    foreach layer {M3 M7} width [list $m3_width $m7_width] {
      add_pdn_stripe -grid top -layer $layer -width $width -pitch $column_pitch -number_of_straps 1 \
        -nets $net_name -offset $strap_offset
    }
  }
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {2 * ($m8_width + $m8_spacing)}] -offset 1.6
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [pair_offset $m9_pitch $m9_width $m9_spacing]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4} -cut_pitch 0.078

# Two cut columns keep a stack's M6 shape on one track and mostly inside one
# global-route cell. The V6 cuts of pdngen's own arrays stand closer than the
# deck allows, and the V8 cuts break the GDS check, so both get a wider cut
# pitch.
add_pdn_connect -grid top -layers {M4 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M6}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition's supply pins on M6 are joined to the M7 straps that cross it.
define_pdn_grid -name partition -macro -cells {set_engine} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# M4 ties cut back to their vias
# Along its whole length a tie took one M4 track from the spine's east-west
# routing. Only its pieces under an M7 strap of its net carry current, from
# the shunt's V3 to the stack up to M7, so each tie keeps just the span of
# each group of vias that joins a shunt to such a stack. A group without
# both, on a shunt whose strap falls off the die or at a strap that
# straddles a partition's edge, goes with its vias, and so do the pins that
# pdngen made where the ties met the die's edge, on the tracks of the key
# and result ports.
set tie_layer [[ord::get_db_tech] findLayer M4]
proc via_span {wire layer} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  lassign [$wire getViaXY] x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      set up [expr {[[$via getBottomLayer] getName] eq [$layer getName]}]
      return [list $y [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $up $wire]
    }
  }
  return {}
}
set tie_pieces 0
set tie_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set ties {}
    set spans {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $tie_layer} {
        lappend ties $wire
      } elseif {[$wire isVia]} {
        set span [via_span $wire $tie_layer]
        if {$span ne ""} {
          lappend spans $span
        }
      }
    }
    foreach tie $ties {
      set cover {}
      foreach span $spans {
        lassign $span y x_low x_high
        if {$y >= [$tie yMin] && $y <= [$tie yMax] && $x_high > [$tie xMin] && $x_low < [$tie xMax]} {
          lappend cover $span
        }
      }
      set groups {}
      foreach span [lsort -integer -index 1 $cover] {
        lassign $span y x_low x_high up wire
        if {[llength $groups] > 0 && $x_low <= [lindex $groups end 1]} {
          lset groups end 1 [expr {max([lindex $groups end 1], $x_high)}]
          lset groups end 2 [expr {[lindex $groups end 2] || $up}]
          lset groups end 3 [concat [lindex $groups end 3] $wire]
        } else {
          lappend groups [list $x_low $x_high $up $wire]
        }
      }
      set y_low [$tie yMin]
      set y_high [$tie yMax]
      odb::dbSBox_destroy $tie
      foreach group $groups {
        lassign $group x_low x_high up vias
        if {$up && [llength $vias] > 1} {
          odb::dbSBox_create $swire $tie_layer $x_low $y_low $x_high $y_high STRIPE
          incr tie_pieces
        } else {
          set y_centre [expr {($y_low + $y_high) / 2}]
          foreach shape [$swire getWires] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
            if {$layer in {"" M5 M6} && $x >= $x_low && $x <= $x_high && abs($y - $y_centre) < $dbu / 10} {
              odb::dbSBox_destroy $shape
              incr tie_vias
            }
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $tie_layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
puts "ties: $tie_pieces M4 pieces, $tie_vias shapes of lone groups taken out"

# The pairs must stand astride every partition's centre line.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer {M7 M9} {
    set lines {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          lappend lines [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
      }
    }
    set reach [expr {$layer eq "M7" ? 0.5 : 1.6}]
    foreach x $centre_x {
      set near 0
      foreach line $lines {
        if {abs($line - $x) < $reach} {
          set near 1
        }
      }
      if {!$near} {
        error "no $layer strap of $net_name within $reach um of the partition centre line at $x um"
      }
    }
  }
}

# bumps
# VDD and VSS bumps alternate on a checkerboard of cells about an eighth of
# the column pitch wide and an eighth of the row pitch high, fitted to the
# die from its edges: bumps centred on the partitions left 13 um strips along
# the die's edges without a pad, and the cells at the edges, ports' hold
# buffers and the clock root, read the worst drop there. A bump is a 16 um pad.
# Each pad feeds every M9 strap of its net that it covers along the whole
# length that it covers, as points one strap width apart. The points go to
# power_sources.toml for sign-off, and the pads to bumps_NET.vsrc for the
# flow's own drop analysis.
set pad 16.0
set columns [expr {max(1, round($die_width / ($column_pitch / 8)))}]
set rows [expr {max(1, round($die_height / ($row_pitch / 8)))}]
set cell_width [expr {$die_width / $columns}]
set cell_height [expr {$die_height / $rows}]
set origin_x 0.0
set origin_y 0.0
puts [format "bumps: %d x %d cells of %.3f x %.3f um" $columns $rows $cell_width $cell_height]

set sources [open $result_dir/power_sources.toml w]
puts $sources "# Bump points for sign-off, written by flow/pasiphae_acl/pdn.tcl."
puts $sources "# signoff/pasiphae_acl.bumps.toml is a copy of this file, which make check compares."
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set vsrc [open $result_dir/bumps_$net_name.vsrc w]
  set volts [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  set lines {}
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      set center_x [expr {$origin_x + ($column + 0.5) * $cell_width}]
      set center_y [expr {$origin_y + ($row + 0.5) * $cell_height}]
      if {$center_x - $pad / 2 < 0 || $center_x + $pad / 2 > $die_width
          || $center_y - $pad / 2 < 0 || $center_y + $pad / 2 > $die_height} {
        continue
      }
      set pad_low [expr {round(($center_x - $pad / 2) * $dbu)}]
      set pad_high [expr {round(($center_x + $pad / 2) * $dbu)}]
      set points {}
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 <= $pad_low || $x1 >= $pad_high || $center_y * $dbu <= $y1 || $center_y * $dbu >= $y2} {
          continue
        }
        set x [expr {(max($x1, $pad_low) + min($x2, $pad_high)) / 2.0 / $dbu}]
        set step [expr {($x2 - $x1) / double($dbu)}]
        set steps [expr {int(floor(($pad - $step) / $step + 1e-6))}]
        set first [expr {$center_y - $steps * $step / 2.0}]
        for {set k 0} {$k <= $steps} {incr k} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first + $k * $step}]]
        }
      }
      if {[llength $points] == 0} {
        error "bump of $net_name at $center_x $center_y covers no strap of its net"
      }
      lappend lines "  [join $points {, }],"
      puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $center_x $center_y $pad $volts]
      incr count [llength $points]
    }
  }
  close $vsrc
  puts "bumps: [llength $lines] for $net_name, $count source points"
  puts $sources "sources.$net_name = \["
  puts $sources [join $lines "\n"]
  puts $sources "\]"
}
close $sources

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def
