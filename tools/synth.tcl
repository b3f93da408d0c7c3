# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
lassign $argv level out
set sources [lrange $argv 2 end]
file mkdir $out
file delete -force $out/synth.v $out/counts.txt $out/ref.v $out/equiv.yaml

# long-life slow corner
source build/views/longlife_SS.tcl
set ::env(TIMING_CORNER) SS

# libraries, cells first because the first one sets the units
read_liberty {*}$::longlife(cell_libs)
read_liberty {*}$::longlife(sram_libs)

# An ECO's synthesis also reads the released partition's timing view, so that
# the cones behind its outputs are mapped for their real arrival.
if {[info exists ::env(SYNTH_PARTITION_LIB)]} {
    read_liberty $::env(SYNTH_PARTITION_LIB)
}

# cells
# DFFHQx4 has no scan twin, and the layout flow places the scan flops, so
# synthesis maps to plain rising-edge flops. ICGx1 stays free for the
# clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# design
# The partition has no Liberty before its layout, so the top takes it as a black box.
set boxes {}
set_reset_inputs rst_n
if {$level eq "pasiphae_acl"} {
    set boxes {-blackbox set_engine}
    set_reset_inputs {core_rst_n cfg_rst_n}
}
read_rtl -top $level {*}$boxes {*}$sources
read_sdc -read_dir build/views -read_dir /opt/signoff constraints/$level.func.sdc
if {[info exists ::env(SYNTH_MARGIN_SDC)]} {
    read_sdc $::env(SYNTH_MARGIN_SDC)
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/synth.v

# The partition is hardened once, with its default of two lanes, and the
# netlist's readers take no parameters, so its instances lose the value that
# the top passes. Any other value has no partition to place and stops here.
if {$level eq "pasiphae_acl"} {
    set fh [open $out/synth.v]
    set netlist [read $fh]
    close $fh
    set hardened "set_engine #(.LANES(32'sh00000002)) "
    set stripped [string map [list $hardened "set_engine "] $netlist]
    if {[regexp {set_engine\s*#\([^)]*\)} $stripped other]} {
        file delete $out/synth.v
        error "a partition instance is given $other, but the partition is hardened with two lanes"
    }
    set fh [open $out/synth.v w]
    puts -nonewline $fh $stripped
    close $fh
}

# reference and job for the equivalence check
# The checker runs in the real folder above OUT_DIR and refuses inputs in its
# own folder, so the job names them one folder down.
write_reference -findings $out/ref_findings.txt $out/ref.v
set clocks {core_clk}
if {$level eq "pasiphae_acl"} {
    set clocks {core_clk cfg_clk}
}
set libs [lmap lib [concat $::longlife(cell_libs) $::longlife(sram_libs)] {file normalize $lib}]
set fh [open $out/equiv.yaml w]
puts $fh "input_paths:"
puts $fh "  - \['$level/ref.v', '$level/ref.v.boxes'\]"
puts $fh "  - \['$level/synth.v', '$level/ref.v.boxes'\]"
puts $fh "verilog_design1_top: '$level'"
puts $fh "verilog_design2_top: '$level'"
puts $fh "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $fh "mode: replace"
puts $fh "golden_x: dont_care"
puts $fh "coarse_cells: true"
puts $fh "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    puts $fh "control_rule: off"
}
puts $fh "hints: \['$level/stages'\]"
puts $fh "threads: 4"
puts $fh "budget_wall_s: 1800"
puts $fh "report_json: '$level/equiv.json'"
close $fh

# cell counts by kind and flavour
set counts [dict create cells 0 registers 0 buffers 0 ties 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    switch -glob -- $name {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
    switch -glob -- $name {
        DFF* - SDF* { dict incr counts registers }
        BUF* - HB* { dict incr counts buffers }
        TIE* { dict incr counts ties }
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts slvt_share [format %.3f [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts cells])}]]
set fh [open $out/counts.txt w]
dict for {key value} $counts {
    puts $fh "$key $value"
}
close $fh
puts "cells: $counts"
