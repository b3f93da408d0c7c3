# sta -no_init -exit scripts/slew_pins.tcl, with
#   SLEW_DESIGN         the level's module
#   SLEW_NETLIST        its netlist
#   SLEW_SPEF           its parasitics
#   SLEW_SDC            the mode's SDC files, in order
#   SLEW_CORNER         SS, TT or FF: the long-life views and derates
#   SLEW_PARTITION_LIB  the partition's timing view at that corner, or empty
#   SLEW_MARGIN         ps kept in hand below the data limit
#   SLEW_CLOCK_MARGIN   ps kept in hand below the clock-path limit
#   SLEW_OUT            the list
# Lists each pin whose slew comes within its margin of the SDC's limit, with
# the cell that drives its net, one line each:
#   over PIN SLEW LIMIT DRIVER CELL                   a data pin
#   clock PIN SLEW LIMIT DRIVER CELL DRIVER_SLEW NEXT_SLEW
#                                                   a pin on a clock path
# and ends with a line "done pins N clock_pins K worst_clock PIN SLEW": the
# pins looked at, and the slowest edge on a clock path.
# With both margins 0 the list is every pin over its limit.
#
# A pin is on a clock path where a clock's tree reaches it (the pin's clocks
# property). Those pins are held to the SDC's clock-path limit here, because
# report_check_types leaves them out: it lists none of them against the
# clock-path limit (clkbuf_2_1_0__08320_/A of the partition read 42.0 ps
# against 40 and was not listed). Data pins come from report_check_types,
# which gives each pin its own limit.
source flow/common/read_views.tcl

foreach name {SLEW_DESIGN SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_CORNER SLEW_PARTITION_LIB SLEW_MARGIN
    SLEW_CLOCK_MARGIN SLEW_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set files [list $::env(SLEW_NETLIST) $::env(SLEW_SPEF) {*}$::env(SLEW_SDC)]
if {$::env(SLEW_PARTITION_LIB) ne ""} {
  lappend files $::env(SLEW_PARTITION_LIB)
}
foreach path $files {
  if {![file exists $path]} {
    error "no file $path"
  }
}
if {[llength $::env(SLEW_SDC)] == 0} {
  error "SLEW_SDC names no file"
}

read_longlife_views $::env(SLEW_CORNER)
if {$::env(SLEW_PARTITION_LIB) ne ""} {
  read_liberty $::env(SLEW_PARTITION_LIB)
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# the SDC's limits, as constraints/longlife.sdc sets them
foreach key {max_transition clock_max_transition} {
  if {![info exists ::longlife($key)]} {
    error "the SDC set no $key"
  }
}
set data_limit $::longlife(max_transition)
set clock_limit $::longlife(clock_max_transition)
set data_aim [expr {$data_limit - $::env(SLEW_MARGIN)}]
set clock_aim [expr {$clock_limit - $::env(SLEW_CLOCK_MARGIN)}]

proc net_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is on no net"
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    error "[get_full_name $pin]: its net [get_full_name $net] has [llength $drivers] drivers and [llength $ports] input ports"
  }
  if {[llength $ports]} {
    return [list [get_full_name $ports] port [get_property $ports slew_max]]
  }
  set driver [lindex $drivers 0]
  set instance [get_cells -of_objects $driver]
  return [list [get_full_name $instance] [get_property $instance ref_name] [get_property $driver slew_max]]
}

# For an input of a buffer or inverter, the slowest slew among the loads of
# its output net, which grows if the cell moves toward its driver; -1 for
# any other pin.
proc next_slew {pin} {
  if {[get_property $pin direction] ne "input"} {
    return -1
  }
  set instance [get_cells -quiet -of_objects $pin]
  if {[llength $instance] != 1 || ![regexp {^(BUF|INV|CKINV)} [get_property $instance ref_name]]} {
    return -1
  }
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return -1
  }
  set net [get_nets -of_objects $outputs]
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

set out [open $::env(SLEW_OUT) w]

# pins on clock paths, each against the clock-path limit
set clock_pins [dict create]
set looked 0
set clock_over 0
set worst_clock {}
# Ports carry no clocks property: a port is on a clock path where it is a
# clock's source.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
}
# Pins are found again by their full names below, since a name with
# brackets is no pattern for get_pins.
set pin_objects [dict create]
foreach pin [concat [get_pins -hierarchical *] $clock_ports] {
  set name [get_full_name $pin]
  dict set pin_objects $name $pin
  if {$pin ni $clock_ports && [llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr looked
  dict set clock_pins $name 1
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "no slew at clock pin $name"
  }
  if {$worst_clock eq "" || $slew > [lindex $worst_clock 1]} {
    set worst_clock [list $name $slew]
  }
  if {$slew > $clock_aim} {
    if {[get_property $pin direction] eq "output"} {
      set instance [get_cells -of_objects $pin]
      set driver [list [get_full_name $instance] [get_property $instance ref_name] $slew]
    } else {
      set driver [net_driver $pin]
    }
    lassign $driver instance cell driver_slew
    puts $out [format "clock %s %.3f %.3f %s %s %.3f %.3f" $name $slew $clock_limit $instance $cell $driver_slew \
      [next_slew $pin]]
    incr clock_over
  }
}
if {$looked == 0} {
  error "no pin is on a clock path"
}

set port_objects [dict create]
foreach port [get_ports *] {
  dict set port_objects [get_full_name $port] $port
}

# Every net with loads must carry parasitics, or its slews would be read
# without its wire. Drivers of nets without loads may go without them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    continue
  }
  if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
    if {$partial > 0} {
      error "$partial drivers are partly without parasitics"
    }
    continue
  }
  if {[dict exists $port_objects $line]} {
    set net [get_nets -quiet $line]
  } elseif {[dict exists $pin_objects $line]} {
    set net [get_nets -of_objects [dict get $pin_objects $line]]
  } else {
    error "unread line of the parasitics report: $line"
  }
  if {[llength $net] != 1} {
    error "no net found for $line"
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    error "the net of $line has [llength $loads] loads and no parasitics"
  }
}

# data pins, each against its own limit, the design's brought down by the
# margin
set_max_transition $data_aim [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set data 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
      || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> name pin_limit slew slack]} {
    error "unread line of the slew report: $line"
  }
  if {[dict exists $clock_pins $name]} {
    continue
  }
  if {[dict exists $pin_objects $name]} {
    set driver [net_driver [dict get $pin_objects $name]]
  } elseif {[dict exists $port_objects $name]} {
    set port [dict get $port_objects $name]
    if {[get_property $port direction] eq "input"} {
      set driver [list $name port $slew]
    } else {
      set driver [net_driver $port]
    }
  } else {
    error "the slew report names $name, which is no pin or port"
  }
  lassign $driver instance cell driver_slew
  set limit [expr {abs($pin_limit - $data_aim) < 0.01 ? $data_limit : $pin_limit}]
  puts $out [format "over %s %.3f %.3f %s %s" $name $slew $limit $instance $cell]
  incr data
}
puts $out [format "done pins %d clock_pins %d worst_clock %s %.3f" [llength [get_pins -hierarchical *]] $looked {*}$worst_clock]
close $out
puts "slew: $data data pins within $::env(SLEW_MARGIN) ps of the $data_limit ps limit,\
  $clock_over of $looked pins on clock paths within $::env(SLEW_CLOCK_MARGIN) ps of the $clock_limit ps limit"
