foreach name {ARC_LEVEL ARC_CORNER ARC_DATABASE ARC_SDC ARC_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set level $::env(ARC_LEVEL)
source flow/$level/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
source flow/handoff/read_routed.tcl
set_thread_count $thread_count

# design as its timing view was written
# The partition's SDC leaves the drivers out with timing_views set, and the
# top reads a copy without them.
set corner $::env(ARC_CORNER)
read_routed_level $corner $::env(ARC_DATABASE)
set ::timing_views 1
foreach sdc $::env(ARC_SDC) {
  read_sdc $sdc
}

# A view's arcs hold no clock uncertainty, and each figure below is taken
# from the data's own delay, so neither the uncertainty nor the port budgets
# enter it.
set_clock_uncertainty 0 [all_clocks]

# SRAMs and partitions on a path
# A figure that rests on an SRAM's typical-only view is an estimate, and so
# is one through a partition whose own figure for that pin is.
proc path_marks {path} {
  set sram 0
  set partition_pins {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0} {
      continue
    }
    set master [get_property [get_cells -of_objects [get_property $point pin]] ref_name]
    if {$master in $::longlife(srams)} {
      set sram 1
    } elseif {$master eq "set_engine" && $::design_name ne "set_engine"} {
      lappend partition_pins $name
    }
  }
  set marks [expr {$sram ? "S" : ""}]
  if {[llength $partition_pins] > 0} {
    append marks P
  }
  return [list [expr {$marks eq "" ? "-" : $marks}] [expr {[llength $partition_pins] ? [join $partition_pins ,] : "-"}]]
}

# Launching and capturing clock of a path, empty for a port without a budget.
proc path_clocks {path} {
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    lappend clocks [expr {$clock eq "" ? "" : [get_name $clock]}]
  }
  return $clocks
}

# The external load of an output port, which the view's tables are read at.
proc port_load {port} {
  with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $port]}
  if {![regexp -line "^\\s*[regsub -all {[][]} [get_full_name $port] {\\&}] output port pin (\[0-9.\]+)" $text -> load]} {
    error "no load found on [get_full_name $port]"
  }
  return $load
}

set table [open $::env(ARC_OUT).part w]
puts $table [join {port direction arc clock value_ps load_ff marks partition_pins} \t]

# inputs: setup and hold against the capturing clock
# setup = data delay - (capture clock latency - setup time), and
# hold = capture clock latency + hold time - data delay, the form a view
# keeps, measured on paths to registers of the clock that launches the port.
foreach object [all_inputs] {
  set port [get_full_name $object]
  if {[get_clocks -quiet $port] ne "" || $port in {VDD VSS}} {
    continue
  }
  if {[get_property $object slew_max] != 0} {
    error "$port has a slew of [get_property $object slew_max] ps, so a driving cell is set"
  }
  foreach delay {max min} arc {setup hold} {
    set found 0
    foreach path [find_timing_paths -from $object -path_delay $delay -group_path_count 1] {
      lassign [path_clocks $path] launch capture
      if {$launch eq "" || $launch ne $capture || [string first / [get_full_name [get_property $path endpoint]]] < 0} {
        continue
      }
      set points [get_property $path points]
      set data [expr {[get_property $path arrival] - [get_property [lindex $points 0] arrival]}]
      if {$arc eq "setup"} {
        set value [expr {$data - ([get_property $path required] - [get_property [get_clocks $capture] period])}]
      } else {
        set value [expr {[get_property $path required] - $data}]
      }
      puts $table [join [concat [list $port input $arc $capture [format %.3f $value] -] [path_marks $path]] \t]
      set found 1
    }
    if {!$found} {
      puts $table [join [list $port input $arc - - - - -] \t]
    }
  }
}

# outputs: clock to output, late and early
# The launching edge is at 0, so the arrival at the port is the figure.
foreach object [all_outputs] {
  set port [get_full_name $object]
  set load [port_load $object]
  foreach delay {max min} arc {late early} {
    set found 0
    foreach path [find_timing_paths -to $object -path_delay $delay -group_path_count 1] {
      lassign [path_clocks $path] launch capture
      if {$launch eq "" || $launch ne $capture} {
        continue
      }
      set value [get_property $path arrival]
      puts $table [join [concat [list $port output $arc $launch [format %.3f $value] $load] [path_marks $path]] \t]
      set found 1
    }
    if {!$found} {
      puts $table [join [list $port output $arc - - $load - -] \t]
    }
  }
}
close $table
file rename -force $::env(ARC_OUT).part $::env(ARC_OUT)
puts "arcs: $level at $corner written to $::env(ARC_OUT)"
