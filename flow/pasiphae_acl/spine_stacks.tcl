# Diagnosis, not a flow stage: global route of the clock-tree database with
# the power grid's shapes on M3 to M6 in the spine (shunts, ties and their
# stacks up to M7) kept (SPINE_STACKS=kept) or taken out
# (SPINE_STACKS=removed), to show how much of global route's congestion they
# cause. Nothing is written back; the congestion report goes to
# reports/spine_stacks_MODE.rpt and a one-line count to
# reports/spine_stacks_MODE.txt.
source flow/pasiphae_acl/read_design.tcl
read_db $result_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $result_dir/reports
file mkdir $report_dir

if {![info exists ::env(SPINE_STACKS)] || $::env(SPINE_STACKS) ni {kept removed}} {
  error "SPINE_STACKS must be kept or removed"
}
set mode $::env(SPINE_STACKS)

# the spine: between the south row's top edge and the north row's bottom edge
set spine_low [[[$block findInst u_set_3] getBBox] yMax]
set spine_high [[[$block findInst u_set_0] getBBox] yMin]
set removed 0
if {$mode eq "removed"} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire yMin] < $spine_low || [$wire yMax] > $spine_high} {
          continue
        }
        if {[$wire isVia] || [[$wire getTechLayer] getName] in {M3 M4 M5 M6}} {
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion $report_dir/spine_stacks_$mode.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion
set places 0
if {[file exists $congestion]} {
  set file [open $congestion]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr places
    }
  }
  close $file
}
set summary [open $report_dir/spine_stacks_$mode.txt w]
puts $summary [format "spine stacks %s: %d shapes taken out between y = %.2f and %.2f um, %d congested places" \
  $mode $removed [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] $places]
close $summary
puts [format "spine stacks %s: %d congested places" $mode $places]
