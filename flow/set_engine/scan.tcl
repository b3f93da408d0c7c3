# ASAP7's scan flops have QN only, so every stage inverts the shifted data.

proc scan_skipped {name} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $::scan_enable]
  set swapped 0
  set skipped {}
  set no_twin {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      if {[string match {*DFF*} $master] || [string match {*SDF*} $master] || [string match {DHL*} $master] || [string match {DLL*} $master]} {
        lappend no_twin "[$inst getName] ($master)"
      }
      continue
    }
    if {[scan_skipped [$inst getName]]} {
      lappend skipped [$inst getName]
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    if {$twin eq "NULL"} {
      error "scan twin [dict get $::scan_twins $master] is not in the cell LEFs"
    }

    # the scan twin has more pins, so odb cannot swap it in place
    set name [$inst getName]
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
  return $swapped
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Orders a chain up one half of its strip and back down the other, in rows
# of band_height um walked in alternate directions, so that both ends lie
# at the south edge where the scan ports are.
proc chain_order {flops band_height} {
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set points [lsort -real -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {int([lindex $point 1] / $band_height)}] $point
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set flip 0
    foreach key $band_keys {
      set row [lsort -real -index 0 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 2]
      }
    }
  }
  return $order
}

proc stitch_scan_chains {{band_height 10.0}} {
  set block [ord::get_db_block]
  set flops [scan_flops $block]
  set count $::scan_chain_count
  if {[llength $flops] < $count} {
    error "only [llength $flops] scan flops for $count chains"
  }

  # strips of equal flop count, west to east, matched to the ports in x order
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set points [lsort -real -index 0 $points]
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "$::scan_in_port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port $::scan_in_port\[$chain\]"
    }
    set box [$bterm getBBox]
    lappend ports [list [expr {[$box xMin] / 1000.0}] $chain]
  }
  set ports [lsort -real -index 0 $ports]

  set total [llength $points]
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain [lindex $ports $strip 1]
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lmap point [lrange $points $first $last] {lindex $point 2}]
    set order [chain_order $members $band_height]

    set previous [port_net $block "$::scan_in_port\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the RTL ties the scan outputs low until the chains exist
    set out [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$out eq "NULL"} {
      error "no port $::scan_out_port\[$chain\]"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match {TIE*} [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts "scan: chain $chain has [llength $order] flops"
  }
}
