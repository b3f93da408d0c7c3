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

# core grid
# Rails on M1 and M2 in the spine and channels, straps on M7 (north-south),
# M8 (east-west) and M9 (north-south). Widths and pitches are derived in
# doc/plan_floorplan.rst.
define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}

# The V6 cuts of pdngen's own arrays stand closer than the deck allows, and
# the V8 cuts break the GDS check, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition's supply pins on M6 are joined to the M7 straps that cross it.
define_pdn_grid -name partition -macro -cells {set_engine} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# VDD and VSS bumps alternate on a checkerboard of cells of about bump_cell
# um, so that bumps of one net stand bump_cell * sqrt(2) apart on the
# diagonals. Each bump is a 16 um pad, fed at its centre on every M9 strap of
# its own net that it covers. The points go to power_sources.toml for
# sign-off, and the pads to bumps_NET.vsrc for the flow's own drop analysis.
set bump_cell 50.0
set pad 16.0
set columns [expr {max(1, round($die_width / $bump_cell))}]
set rows [expr {max(1, round($die_height / $bump_cell))}]
set cell_width [expr {$die_width / $columns}]
set cell_height [expr {$die_height / $rows}]
puts [format "bumps: %d x %d cells of %.2f x %.2f um" $columns $rows $cell_width $cell_height]

set sources [open $result_dir/power_sources.toml w]
puts $sources "# written by flow/pasiphae_acl/pdn.tcl"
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
      set center_x [expr {($column + 0.5) * $cell_width}]
      set center_y [expr {($row + 0.5) * $cell_height}]
      set pad_low [expr {round(($center_x - $pad / 2) * $dbu)}]
      set pad_high [expr {round(($center_x + $pad / 2) * $dbu)}]
      set points {}
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 <= $pad_low || $x1 >= $pad_high || $center_y * $dbu <= $y1 || $center_y * $dbu >= $y2} {
          continue
        }
        set x [expr {(max($x1, $pad_low) + min($x2, $pad_high)) / 2.0 / $dbu}]
        lappend points [format {["M9", %.3f, %.3f]} $x $center_y]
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
