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

# supply vias beside the macro pins
# The M5 straps cross the macros' pin columns, and pdngen put a via to a
# supply bar up to the bar's end, whose M4 pad then stood 39 nm from the
# router's wire on a signal pin, under the 40 nm that the kit's deck asks
# between M4 shapes. Vias that close to a macro's signal pins are taken out,
# and every bar keeps its other vias.
set block [ord::get_db_block]
set pin_clearance [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq {}} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lappend pin_columns $column
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach column $pin_columns {
        lassign $column x0 y0 x1 y1
        if {[$sbox xMax] > $x0 - $pin_clearance && [$sbox xMin] < $x1 + $pin_clearance
            && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed supply vias taken out beside macro pins"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def
