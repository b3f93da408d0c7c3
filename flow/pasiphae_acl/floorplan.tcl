source flow/pasiphae_acl/read_design.tcl
source flow/pasiphae_acl/scan.tcl
read_verilog $netlist
link_design $design_name
read_sdc $func_sdc

# partition size from its abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster set_engine]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Partition origins step in x by 0.576 um, a multiple of the M3, M5 and M7
# pitches, so that the partition's pins stay on the top's vertical tracks.
# In y they step by 2.16 um, a multiple of the row height and the M4 pitch.
set x_step 0.576
set y_step 2.16
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# sizes
set channel_least 10.0
set spine_least 64.0
set column_pitch [snap_up [expr {$partition_width + $channel_least}] $x_step]
set channel [expr {$column_pitch - $partition_width}]
set north_y [snap_up [expr {$partition_height + $spine_least}] $y_step]
set spine_low $partition_height
set spine_high $north_y
set die_width [snap_up [expr {2 * $column_pitch + $partition_width}] 0.054]
set die_height [snap_up [expr {$north_y + $partition_height}] 0.27]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $die_width $die_height [expr {$spine_high - $spine_low}] $channel]
if {$channel > 12.0} {
  error "channel of $channel um is over the 12 um limit"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# partitions
# u_set_0 to u_set_2 stand north of the spine in R0 and u_set_3 to u_set_5
# south of it in MX, west to east, so that every pin edge faces the spine.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "set_engine"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 6} {
  error "expected six set_engine instances, found [llength $partitions]"
}
foreach name $partitions {
  if {![regexp {(\d+)$} $name -> set_number]} {
    error "no set number in instance name $name"
  }
  set column [expr {$set_number % 3}]
  set x [expr {$column * $column_pitch}]
  if {$set_number < 3} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s: %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows and taps
# Rows are cut 1.08 um short of each partition, which leaves rows of about
# 7.9 um in the channels. They are kept, with a tap at each end, because the
# register port, the clocks and the resets come up the west channel, about
# 147 um from the south edge to the spine, and need buffers on the way.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 5

# ports
add_cfg_scan_ports
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set pin_low [expr {$spine_low + 2.0}]
set pin_high [expr {$spine_high - 2.0}]
set west_channel [expr {$partition_width + $channel / 2}]

# keys and the core_clk chains' inputs enter on the west edge at the spine
set_io_pin_constraint -region left:$pin_low-$pin_high \
  -pin_names [port_names {key0_* key1_* scan_en scan_in[*]}]

# results and the core_clk chains' outputs leave on the east edge at the spine
set_io_pin_constraint -region right:$pin_low-$pin_high \
  -pin_names [port_names {res0_* res1_* scan_out[*]}]

# Register port, core clock and core reset come in through the west channel.
# The update engine there starts the command bus at column 0 and ends the
# read return, and the west end holds most of the top's registers.
set channel_reach [expr {$channel / 2 - 0.5}]
set_io_pin_constraint \
  -region bottom:[expr {$west_channel - $channel_reach}]-[expr {$west_channel + $channel_reach}] \
  -pin_names [concat [port_names {reg_* cfg_clk cfg_rst_n core_clk core_rst_n}] [list $scan_cfg_in $scan_cfg_out]]

# The power grid puts a VDD and VSS strap pair down the middle of each channel,
# with via stacks on the rail at the die's edge, so the pins keep 1.5 um
# away from the channel's centre line.
set channel_middle [expr {$west_channel - 1.5}]-[expr {$west_channel + 1.5}]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -exclude bottom:$channel_middle

file mkdir $result_dir
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
