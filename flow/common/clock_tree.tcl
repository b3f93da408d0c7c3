# Splits the nets of a built tree, from a clock port down through buffers,
# inverters and clock gates, into trunk nets, which feed only tree cells,
# and leaf nets, which reach a register, a macro or a partition.
proc clock_tree_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  set trunks {}
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

# Gives every trunk net twice the width and spacing on the trunk layers and
# keeps its route there.
proc rule_trunk_nets {trunk_nets rule layers} {
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width [list [join $layers :] *2] -spacing [list [join $layers :] *2]
  }
  foreach net $trunk_nets {
    assign_ndr -ndr $rule -net [$net getName]
  }
  set_net_routing -layers [join $layers -] [get_nets [lmap net $trunk_nets {$net getName}]]
}
