source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

# one corner a session
# With several corners loaded every view would get the slow corner's clock
# to output, so each corner's view is written alone.
if {![info exists ::env(VIEW_CORNER)]} {
  error "VIEW_CORNER names no corner"
}
set corner $::env(VIEW_CORNER)
source flow/common/read_lef.tcl
read_longlife_views $corner $views_dir
read_db $result_dir/eco.odb

# The SDC leaves the input drivers out with timing_views set, because a view
# would count the driver of core_clk into every arc.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $result_dir/$design_name.$corner.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $result_dir/${design_name}_$corner.lib
