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

# Splits the top's core_clk flops into a north and a south half of the spine
# and each half into strips of equal count, west to east. Each strip heads
# the chain whose partition pin lies in the same west-to-east order, between
# the chain's port and the first partition of its row.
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

  # the row's first partition and its chain inputs
  set half_chains [expr {$::scan_core_chains / 2}]
  set heads {}
  foreach half {north south} first_set {0 3} {
    set partition [$block findInst "u_set_$first_set"]
    if {$partition eq "NULL"} {
      error "no partition u_set_$first_set"
    }
    set pins {}
    for {set chain 0} {$chain < $half_chains} {incr chain} {
      set iterm [$partition findITerm "$::scan_in_port\[$chain\]"]
      if {$iterm eq "NULL"} {
        error "u_set_$first_set has no pin $::scan_in_port\[$chain\]"
      }
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] $iterm]
    }
    dict set heads $half [lsort -real -index 0 $pins]
    set row_y($half) [expr {([[$partition getBBox] yMin] + [[$partition getBBox] yMax]) / 2000.0}]
  }
  set middle [expr {($row_y(north) + $row_y(south)) / 2}]

  set halves [dict create north {} south {}]
  foreach inst $core_flops {
    lassign [centre $inst] x y
    dict lappend halves [expr {$y >= $middle ? "north" : "south"}] [list $x $inst]
  }

  foreach half {north south} {
    set points [lsort -real -index 0 [dict get $halves $half]]
    set total [llength $points]
    set strip 0
    foreach head [dict get $heads $half] {
      set iterm [lindex $head 1]
      set first [expr {$strip * $total / $half_chains}]
      set last [expr {($strip + 1) * $total / $half_chains - 1}]
      set members [lmap point [lrange $points $first $last] {lindex $point 1}]
      set order [serpentine $members $::scan_band_height]
      incr strip

      # port, strip, then the partition's chain input
      set port_net [$iterm getNet]
      if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven straight from a port"
      }
      set port [[lindex [$port_net getBTerms] 0] getName]
      $iterm disconnect
      set last_net [thread_chain $block $port_net $order $strip$half]
      $iterm connect $last_net
      puts "scan: $port heads its chain with [llength $order] top flops"
    }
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
