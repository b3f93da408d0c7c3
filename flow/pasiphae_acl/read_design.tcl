source flow/pasiphae_acl/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
set_thread_count $thread_count

source flow/common/read_lef.tcl
read_lef $partition_lef
read_longlife_views $timing_corner $views_dir

# Until the partition's own timing view exists it stays a black box, and
# paths into and out of it are not timed.
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}
