source flow/set_engine/settings.tcl
source flow/common/platform.tcl
source flow/common/read_lef.tcl

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$result_dir/placed.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$result_dir/placed.png"}]
read_def $def

# cells and macros, without the supply straps over them
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $image
