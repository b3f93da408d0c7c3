source flow/pasiphae_acl/settings.tcl
source flow/common/platform.tcl
source flow/common/read_lef.tcl
read_lef $partition_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# window round the new cells
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
  if {[string match eco_cell_* [$inst getName]]} {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
  }
}
if {$count == 0} {
  error "no new cells in $::env(PICTURE_DEF)"
}
set units [$block getDbUnitsPerMicron]
set margin [expr {10 * $units}]
set area [list [expr {($x_min - $margin) / $units}] [expr {($y_min - $margin) / $units}] \
  [expr {($x_max + $margin) / $units}] [expr {($y_max + $margin) / $units}]]
puts "eco picture: $count new cells in $area um"

# the new cells highlighted over the routed layout
select -type Inst -name eco_cell_* -highlight 1
save_image -area $area -width 3000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
