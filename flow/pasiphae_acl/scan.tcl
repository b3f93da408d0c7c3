source flow/common/scan_cells.tcl

proc scan_skipped {name} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the cfg_clk chain's ports, which the RTL does not have
proc add_cfg_scan_ports {} {
  set block [ord::get_db_block]
  foreach {name direction} [list $::scan_cfg_in INPUT $::scan_cfg_out OUTPUT] {
    if {[$block findBTerm $name] ne "NULL"} {
      error "port $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
  }
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable] getNet]
  set swapped 0
  set skipped {}
  set no_twin {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$inst getName]
    if {[scan_skipped $name]} {
      lappend skipped $name
      continue
    }
    if {![dict exists $::scan_twins [$master getName]]} {
      lappend no_twin "$name ([$master getName])"
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
    if {$twin eq "NULL"} {
      error "scan twin [dict get $::scan_twins [$master getName]] is not in the cell LEFs"
    }

    # the twin has more pins, so it replaces the flop under the same name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan twin [$twin getName] has no pin $pin"
      }
      $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $no_twin]} {
    error "registers without a scan twin: [join [lrange $no_twin 0 19] {, }]"
  }
  puts "scan: $swapped flops swapped, [llength $skipped] synchronizer stages left off the chains"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Walks the flops in bands of band_height um, west to east in one band and
# back in the next.
proc serpentine {flops band_height} {
  set bands [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $x $inst]
  }
  set order {}
  set flip 0
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    set flip [expr {!$flip}]
    foreach point $row {
      lappend order [lindex $point 1]
    }
  }
  return $order
}

# the registers of one clock that have a scan input
proc clock_scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Threads the flops of order from net first_net; returns the net of the last QN.
proc thread_chain {block first_net order label} {
  set previous $first_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${label}_[$inst getName]"]
      $qn connect $previous
    }
  }
  return $previous
}

# Splits the top's core_clk flops into a north and a south half of the spine,
# each half into the stretches of its three partitions, and each stretch into
# strips of equal count, west to east. A strip is threaded into its chain
# beside the partition of its stretch, where the chain's pin on that
# partition lies in the same west-to-east order, so that no link of a chain
# runs further than about one column.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_flops [clock_scan_flops core_clk]
  set cfg_flops [clock_scan_flops cfg_clk]
  set all_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      incr all_flops
    }
  }
  if {[llength $core_flops] + [llength $cfg_flops] != $all_flops} {
    error "scan flops: [llength $core_flops] on core_clk and [llength $cfg_flops] on cfg_clk, of $all_flops"
  }

  # the partitions of each row, west to east, and where their stretches begin
  set half_chains [expr {$::scan_core_chains / 2}]
  set rows [dict create north {0 1 2} south {3 4 5}]
  set stretch_low {}
  foreach set_number {0 1 2} {
    set partition [$block findInst "u_set_$set_number"]
    if {$partition eq "NULL"} {
      error "no partition u_set_$set_number"
    }
    lappend stretch_low [expr {[[$partition getBBox] xMin] / 1000.0}]
  }
  set north_y [expr {[[[$block findInst u_set_0] getBBox] yMin] / 1000.0}]
  set south_y [expr {[[[$block findInst u_set_3] getBBox] yMax] / 1000.0}]
  set middle [expr {($north_y + $south_y) / 2}]

  set groups [dict create]
  foreach inst $core_flops {
    lassign [centre $inst] x y
    set half [expr {$y >= $middle ? "north" : "south"}]
    set stretch 0
    for {set index 1} {$index < [llength $stretch_low]} {incr index} {
      if {$x >= [lindex $stretch_low $index]} {
        set stretch $index
      }
    }
    dict lappend groups "$half $stretch" [list $x $inst]
  }

  set own [dict create]
  dict for {half members} $rows {
    foreach set_number $members stretch {0 1 2} {
      # the last partition of a row takes its strips after it, so that a top
      # flop and not the partition drives the chain's output port
      set partition [$block findInst "u_set_$set_number"]
      set port_name [expr {$stretch == 2 ? $::scan_out_port : $::scan_in_port}]
      set pins {}
      for {set chain 0} {$chain < $half_chains} {incr chain} {
        set iterm [$partition findITerm "$port_name\[$chain\]"]
        if {$iterm eq "NULL"} {
          error "u_set_$set_number has no pin $port_name\[$chain\]"
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] $iterm]
      }
      set pins [lsort -real -index 0 $pins]
      set points [expr {[dict exists $groups "$half $stretch"] ? [lsort -real -index 0 [dict get $groups "$half $stretch"]] : {}}]
      set total [llength $points]
      set strip 0
      foreach pin $pins {
        set iterm [lindex $pin 1]
        set first [expr {$strip * $total / $half_chains}]
        set last [expr {($strip + 1) * $total / $half_chains - 1}]
        set order [serpentine [lmap point [lrange $points $first $last] {lindex $point 1}] $::scan_band_height]
        incr strip
        regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain
        dict incr own "$half $chain" [llength $order]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "u_set_$set_number/[[$iterm getMTerm] getName] is not connected"
        }

        if {$stretch == 2} {
          # partition, strip, then the chain's output port
          if {[llength [$net getBTerms]] != 1} {
            error "u_set_$set_number/[[$iterm getMTerm] getName] does not drive a port alone"
          }
          # The net keeps the port's name, which the port now leaves, so it is
          # renamed after the partition pin that drives it.
          set port [lindex [$net getBTerms] 0]
          $port disconnect
          $net rename "u_set_${set_number}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
          $port connect [thread_chain $block $net $order "${set_number}_$strip"]
          puts "scan: [llength $order] top flops after u_set_$set_number/[[$iterm getMTerm] getName]"
        } else {
          # what fed the partition's chain input now feeds the strip
          $iterm disconnect
          $iterm connect [thread_chain $block $net $order "${set_number}_$strip"]
          puts "scan: [llength $order] top flops ahead of u_set_$set_number/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  # each chain's port and its own flops, as the scan shift check reads them
  dict for {key count} $own {
    lassign $key half chain
    set port "$::scan_in_port\[[expr {$half eq "north" ? $chain : $chain + $half_chains}]\]"
    puts "scan: $port heads its chain with $count top flops"
  }

  # cfg_clk chain
  set order [serpentine $cfg_flops $::scan_band_height]
  set in_net [[$block findBTerm $::scan_cfg_in] getNet]
  set last_net [thread_chain $block $in_net $order cfg]
  set out [$block findBTerm $::scan_cfg_out]
  set placeholder [$out getNet]
  $out disconnect
  if {$placeholder ne "NULL" && [llength [$placeholder getITerms]] == 0 && [llength [$placeholder getBTerms]] == 0} {
    odb::dbNet_destroy $placeholder
  }
  $out connect $last_net
  puts "scan: $::scan_cfg_in to $::scan_cfg_out holds [llength $order] cfg_clk flops"
}
