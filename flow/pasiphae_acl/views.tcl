source flow/pasiphae_acl/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
source flow/handoff/read_routed.tcl
set_thread_count $thread_count

# one corner a session
# With several corners loaded every view would get the slow corner's clock
# to output, so each corner's view is written alone, with the partition's
# view of the same corner inside.
foreach name {VIEW_CORNER VIEW_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
read_routed_level $corner $result_dir/final.odb

# VIEW_SDC is a copy of the functional SDC without set_driving_cell, because a
# view would count the driver of each clock port into every arc.
read_sdc $::env(VIEW_SDC)
read_sdc constraints/pasiphae_acl.scan_ports.sdc
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $result_dir/${design_name}_$corner.lib
