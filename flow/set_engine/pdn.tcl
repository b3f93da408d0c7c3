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
