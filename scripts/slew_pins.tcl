# sta -no_init -exit scripts/slew_pins.tcl, with SLEW_NETLIST, SLEW_SPEF,
# SLEW_PARTITION_LIB, SLEW_MARGIN (ps) and SLEW_OUT
# Lists each data pin whose slew at SS comes within SLEW_MARGIN of the limit,
# with the cell that drives its net, one line each:
#   over PIN SLEW LIMIT DRIVER CELL
source flow/common/read_views.tcl

foreach name {SLEW_NETLIST SLEW_SPEF SLEW_PARTITION_LIB SLEW_MARGIN SLEW_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach path [list $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_PARTITION_LIB)] {
  if {![file exists $path]} {
    error "no file $path"
  }
}

read_longlife_views SS
read_liberty $::env(SLEW_PARTITION_LIB)
read_verilog $::env(SLEW_NETLIST)
link_design pasiphae_acl
read_sdc constraints/pasiphae_acl.func.sdc
read_sdc constraints/pasiphae_acl.scan_ports.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# The data limit comes down by the margin, and the clock limit stays, so the
# report names data pins near the limit and clock pins over theirs.
set limit $::longlife(max_transition)
set aim [expr {$limit - $::env(SLEW_MARGIN)}]
set_max_transition $aim [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]

set out [open $::env(SLEW_OUT) w]
set count 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name pin_limit slew slack]} {
    continue
  }
  if {abs($pin_limit - $aim) > 0.01} {
    puts "clock pin $name: $slew ps against $pin_limit ps, left to the clock tree"
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "$name: its net [get_full_name $net] has [llength $drivers] drivers"
  }
  set driver [get_full_name [lindex $drivers 0]]
  set instance [file dirname $driver]
  set cell [get_property [get_cells $instance] ref_name]
  puts $out "over $name $slew $limit $instance $cell"
  incr count
}
close $out
puts "slew: $count data pins within $::env(SLEW_MARGIN) ps of the $limit ps limit"
