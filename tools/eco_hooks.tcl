# Hooks of the repair stage of either level (flow/LEVEL/eco.tcl), built on
# laypnr's repair_routed_timing, follow_edits, replace_cell and
# insert_buffer: the timing repair and the slew rounds on a routed database.

# Timing repair on the extracted routes: each round sizes and buffers, routes
# the changed nets again and is kept only if it gained.
proc eco_repair_timing {setup_margin hold_margin rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules]
}

# Slew rounds
#
# The router's own timing reads the slew at the end of a long resistive net
# far lower than the static timer does on the same parasitics (43 against
# 73.6 ps, pasiphae_acl-route-8), and its own extraction gives long clock
# wires less capacitance than OpenROAD's, which sign-off uses (36.1 against
# 46.0 ps at clkbuf_1_0_0_cfg_clk/A, pasiphae_acl-route-10). So each round
# writes the netlist and the DEF, extracts the DEF with OpenROAD
# (scripts/extract_spef.tcl) and lets the static timer list the pins within a
# margin of the SDC's limits at SS (scripts/slew_pins.tcl):
# - a data pin: the buffer that drives it gets about twice the drive;
# - a pin on a clock path whose slew is mostly its driver's own: the driver,
#   a buffer, gets about twice the drive, which moves every load of the net
#   alike;
# - a pin on a clock path whose slew grows by clock_wire_share ps or more
#   along the wire from its driver, or whose driver has no larger size, of a
#   buffer or inverter of the tree whose own loads read clock_move_room ps or
#   less: that cell moves clock_move_share of the way toward its driver,
#   which shortens its input wire and lengthens its output wire by as much,
#   so that the clock behind it arrives nearly as before. A stronger driver
#   does little on such a wire: the partition's gated-clock net from
#   clkbuf_0__08320_ read 42.0 ps at its far load with a BUFx12f and 39.7
#   with a BUFx24, the driver's own slew 23.1 and 18.2 ps. A repeater
#   halfway along brought it under 36 ps but delayed the registers behind
#   it, and the partition's late insertion delay in its SS view rose from
#   217.1 to 233.3 ps; with the buffer moved 30% of the way it read 218.0
#   ps, its loads going from 21.6 to 37.4 ps (set_engine-route-4);
# - such a pin of any other cell, or of a buffer whose loads have less room:
#   a repeater goes halfway along, which delays the clock of that load by
#   its own delay. Moving buffers with loads near the limit only passed the
#   long wire on down the top's cfg_clk tree, to 59 ps at one leaf. On a
#   trunk the repeater's new net keeps to the trunk layers, without the
#   trunk's spacing rule: with the rule the router left 0.14 um of it on M3
#   and M4 in the partition, as design review B6 records of the trunks, and
#   without it the net stayed on M5 and M6.
# The cells that a round edits are placed and their nets routed again, and
# the rounds end when the timer finds no pin.
#
# The caller sets, in a dict: design, sdc (the func mode's files),
# partition_lib (or empty), extract_lefs (LEFs beyond the kit's, or empty),
# data_margin and clock_margin (ps), clock_wire_share (ps), clock_move_share,
# clock_move_room (ps), repeater (the cell), trunk_layers, rounds, rc_rules,
# fillers and dir.

set ::slew_stronger {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24 BUFx16f BUFx24}

proc slew_list {settings round} {
  set dir [dict get $settings dir]
  write_verilog -remove_cells [dict get $settings fillers] $dir/netlist.v
  write_def $dir/routes.def
  exec env EXTRACT_DEF=$dir/routes.def EXTRACT_LEFS=[dict get $settings extract_lefs] \
    EXTRACT_SPEF=$dir/SS.spef openroad -no_init -no_splash -threads 4 -exit scripts/extract_spef.tcl \
    > $dir/extract_$round.log 2>@1
  file delete $dir/routes.def
  set env_words [list SLEW_DESIGN=[dict get $settings design] SLEW_NETLIST=$dir/netlist.v \
    SLEW_SPEF=$dir/SS.spef SLEW_SDC=[dict get $settings sdc] SLEW_CORNER=SS \
    SLEW_PARTITION_LIB=[dict get $settings partition_lib] \
    SLEW_MARGIN=[dict get $settings data_margin] SLEW_CLOCK_MARGIN=[dict get $settings clock_margin] \
    SLEW_OUT=$dir/over_$round.txt]
  exec env {*}$env_words sta -no_init -exit scripts/slew_pins.tcl > $dir/round_$round.log 2>@1
  set lines {}
  set done 0
  set list [open $dir/over_$round.txt]
  while {[gets $list line] >= 0} {
    switch -- [lindex $line 0] {
      over - clock {
        lappend lines $line
      }
      done {
        set done 1
      }
      default {
        error "slew: unread line in $dir/over_$round.txt: $line"
      }
    }
  }
  close $list
  if {!$done} {
    error "slew: $dir/over_$round.txt is not complete"
  }
  return $lines
}

proc slew_stronger_cell {instance cell} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_(R|L|SL))$} $cell -> size flavour]
      || ![dict exists $::slew_stronger $size]} {
    error "slew: $instance is a $cell, which this stage does not size"
  }
  return [dict get $::slew_stronger $size]_$flavour
}

# centre of an instance's pin in microns
proc slew_pin_xy {block pin} {
  set parts [split $pin /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} {
    error "slew: no instance for pin $pin"
  }
  set iterm [$inst findITerm [lindex $parts end]]
  if {$iterm eq "NULL"} {
    error "slew: no pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A dont_touch buffer of the planned clock chains is sized all the same, and
# stays dont_touch.
proc slew_resize {block instance cell} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "slew: no instance $instance"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $instance $cell
  $inst setDoNotTouch $touch
}

proc slew_repeat {settings block pin driver index} {
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    error "slew: no pin $pin"
  }
  set net [$load getNet]
  set rule [$net getNonDefaultRule]
  set layers [dict get $settings trunk_layers]
  lassign [slew_pin_xy $block $pin] load_x load_y
  set driver_pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver_pin eq ""} {
    error "slew: the net of $pin has no driving cell"
  }
  lassign [slew_pin_xy $block $driver_pin] driver_x driver_y
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  set name clock_repeater_$index
  set load_inst [$load getInst]
  set touch [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell [dict get $settings repeater] -load_pins [list $pin] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  $load_inst setDoNotTouch $touch
  set new_net [[$block findITerm $pin] getNet]
  if {$rule ne "NULL"} {
    # insert_buffer gives the new net the old one's rule
    $new_net setNonDefaultRule NULL
    set_net_routing -layers [join $layers -] [get_nets [$new_net getName]]
  }
  puts [format "slew: %s over %s at %.2f %.2f um, before %s" [get_full_name $buffer] [$net getName] $x $y $pin]
  return $buffer
}

# Moves a buffer or inverter of a clock tree the share of the way to the
# cell that drives its input, in the round's edits, so that its input wire
# is shorter and its output wire longer by as much; the router places it
# legally and routes both nets again.
proc slew_move {block pin share} {
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    error "slew: no pin $pin"
  }
  set inst [$load getInst]
  set driver {}
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "slew: the net of $pin has no driving cell"
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set new_x [expr {round($x + $share * ($driver_x - $x))}]
  set new_y [expr {round($y + $share * ($driver_y - $y))}]
  # A dont_touch buffer of a planned chain is freed until the round's cells
  # are placed, so that the router may place it legally.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::slew_freed $inst
  }
  $inst setLocation $new_x $new_y
  puts [format "slew: %s moved from %.2f %.2f to %.2f %.2f um, toward %s" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] [$driver getName]]
}

# whether a load pin's cell is a buffer or inverter of a clock tree that may
# move: any that is not fixed, the planned chains' dont_touch buffers too
proc slew_movable {block pin} {
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    return 0
  }
  set inst [$load getInst]
  return [expr {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
    && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

# Runs the rounds and returns a summary; fails if pins stay after the last.
proc slew_rounds {settings} {
  set block [ord::get_db_block]
  file delete -force [dict get $settings dir]
  file mkdir [dict get $settings dir]
  set summary {}
  set edited 0
  set rounds [dict get $settings rounds]
  set share [dict get $settings clock_wire_share]
  for {set round 1} {$round <= $rounds} {incr round} {
    set lines [slew_list $settings $round]
    set resize [dict create]
    set move {}
    set repeat {}
    foreach line $lines {
      lassign $line kind pin slew limit instance cell driver_slew next_slew
      if {$cell eq "port"} {
        error "slew: $pin is driven by the port $instance"
      }
      set can_grow [expr {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $cell -> size]
        && [dict exists $::slew_stronger $size]}]
      if {$kind eq "over" || $instance eq [file dirname $pin] || ($slew - $driver_slew < $share && $can_grow)} {
        dict set resize $instance $cell
      } elseif {[slew_movable $block $pin] && $next_slew >= 0
          && $next_slew <= [dict get $settings clock_move_room]} {
        lappend move $pin
      } else {
        lappend repeat [list $pin $instance]
      }
    }
    lappend summary "round $round: [dict size $resize] drivers sized, [llength $move] tree cells moved,\
      [llength $repeat] repeaters"
    if {[dict size $resize] == 0 && [llength $move] == 0 && [llength $repeat] == 0} {
      break
    }
    if {$round == $rounds} {
      error "slew: pins still within the margins after $rounds rounds, see [dict get $settings dir]"
    }
    follow_edits
    dict for {instance cell} $resize {
      slew_resize $block $instance [slew_stronger_cell $instance $cell]
    }
    foreach pin $move {
      slew_move $block $pin [dict get $settings clock_move_share]
    }
    foreach item $repeat {
      lassign $item pin instance
      slew_repeat $settings $block $pin $instance "${round}_[incr ::slew_repeaters]"
    }
    follow_edits -detailed -extract_args [list -ext_model_file [dict get $settings rc_rules]]
    foreach inst $::slew_freed {
      $inst setDoNotTouch 1
    }
    set ::slew_freed {}
    set edited 1
  }
  # The edits take fillers out, so the rows are filled again.
  if {$edited} {
    global_route -end_incremental
    filler_placement [dict get $settings fillers]
  }
  return $summary
}
set ::slew_repeaters 0
set ::slew_freed {}

# Trunk layers
#
# The stage's routing may leave a piece of a trunk net off the trunk layers:
# after the rounds and the timing repair on set_engine-route-4, 0.10 um of
# clknet_6_11_0_core_clk lay on M4, beyond the pin access that the trunk
# check leaves out. The project's trunk check (scripts/check_targets.py
# trunk) reads the stage's DEF; each net that it names is routed again on
# the trunk layers without the trunk's spacing rule, with which the router
# kept stepping down at the same place, as design review B6 records of the
# trunks. The mend fails if the check still names nets after its rounds.
# The caller's settings add trunk_clocks and trunk_check_args.
proc eco_trunk_mend {settings} {
  set block [ord::get_db_block]
  set dir [dict get $settings dir]
  file delete -force $dir
  file mkdir $dir
  set layers [dict get $settings trunk_layers]
  set mended {}
  for {set round 1} {$round <= 3} {incr round} {
    write_def $dir/trunk_$round.def
    set command [list python3 scripts/check_targets.py trunk --def $dir/trunk_$round.def \
      --clock {*}[dict get $settings trunk_clocks] --layers {*}$layers {*}[dict get $settings trunk_check_args]]
    set status [catch {exec {*}$command 2>@1} output]
    set log [open $dir/trunk_$round.log w]
    puts $log $output
    close $log
    if {$status == 0 && [string match "*TARGET CHECK trunk PASSED*" $output]} {
      file delete $dir/trunk_$round.def
      return $mended
    }
    if {![string match "*TARGET CHECK trunk FAILED*" $output]} {
      error "trunk: the trunk check did not run, see $dir/trunk_$round.log"
    }
    set nets [lmap {line name} [regexp -all -inline -line {^figure: (\S+) has [0-9.]+ um off } $output] {set name}]
    if {[llength $nets] == 0} {
      error "trunk: the trunk check failed without naming a net, see $dir/trunk_$round.log"
    }
    follow_edits
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "trunk: no net $name"
      }
      $net setNonDefaultRule NULL
      set_net_routing -layers [join $layers -] [get_nets $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend mended $name
      puts "trunk: $name routed again on [join $layers { and }] without the spacing rule"
    }
    follow_edits -detailed -extract_args [list -ext_model_file [dict get $settings rc_rules]]
    global_route -end_incremental
  }
  error "trunk: trunk wire still off [join $layers { and }] after 3 rounds, see $dir"
}
