source flow/pasiphae_acl/settings.tcl
source flow/common/platform.tcl
source flow/common/read_lef.tcl
read_lef $partition_lef

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$result_dir/placed.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$result_dir/placed.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 6000}]
read_def $def

# cells and partitions, without the supply grid over them
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Names false} \
  $image
