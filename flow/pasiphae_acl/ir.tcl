source flow/pasiphae_acl/read_design.tcl
read_db $result_dir/placed.odb
read_sdc $func_sdc
source flow/common/rc.tcl
set report_dir $result_dir/reports
file mkdir $report_dir

# The kit gives M8 and M9 no resistance. They take M7's 0.401 ohm per square,
# as sign-off does: 10 ohm/um at the 0.04 um width that set_layer_rc counts in.
set_layer_rc -layer M8 -resistance 0.0100 -capacitance 0.1470
set_layer_rc -layer M9 -resistance 0.0100 -capacitance 0.1470

# Drop is judged at the typical supply of 0.7 V, where sign-off takes power.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Each partition draws the 91 mW of its own sign-off run at the workload
# (runs/signoff.csv). The top's cells take the timer's power at an input
# activity of 0.2. This analysis spreads a partition's current over its
# supply pins, where sign-off's feeds it at the middle of each pin, and it
# reads the top's cells higher than sign-off does, so its figures differ
# from sign-off's both ways: it is an estimate, and sign-off's ir check is
# the figure that counts.
set partition_power_mw 91.0
set block [ord::get_db_block]
set partition_power 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "set_engine"} {
    set power [expr {$partition_power_mw / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set partition_power [expr {$partition_power + $power}]
  }
}
set_power_activity -input -activity 0.2
estimate_parasitics -placement
report_power > $report_dir/ir_power.rpt
puts [format "ir: partitions %.1f mW in all" [expr {1000 * $partition_power}]]

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $result_dir/bumps_$net.vsrc \
    -voltage_file $report_dir/ir_$net.csv
}
