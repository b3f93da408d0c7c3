# The slow and fast views, the partition's among them, in one scene a corner.
proc read_top_scenes {} {
  set view_files [read_longlife_libraries {SS FF} $::views_dir]
  if {$::partition_lib ne ""} {
    foreach corner {SS FF} {
      set lib [string map [list _SS.lib _$corner.lib] $::partition_lib]
      if {$corner ne "SS"} {
        read_liberty $lib
      }
      dict lappend view_files $corner $lib
    }
  }
  set ::clock_tree_built 1
  define_longlife_scenes $view_files $::func_sdc
  foreach corner {SS FF} {
    read_sdc -mode $corner constraints/pasiphae_acl.scan_ports.sdc
  }
}
