#!/usr/bin/env tclsh
# usage: tclsh flow/setup_views.tcl [OUT_DIR]   (default build/views)
# Kit files are copied at build time and never committed. Every setting
# written here only tightens the kit's own figures.

set out [expr {$argc > 0 ? [lindex $argv 0] : "build/views"}]
if {![info exists env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set kit [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
if {![file isdirectory $kit]} {
    error "no ASAP7 Liberty folder at $kit"
}

# cell flavours and library families
set flavours {RVT LVT SLVT}
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set srams {fakeram7_64x256 fakeram_256x128}

# corners
# Aging slows every cell over 15 years, so it multiplies the late OCV
# derate at SS (setup) and widens the early spread at FF (hold).
set ocv 0.05
set sram_ocv 0.10
set aging_slow 0.07
set aging_fast 0.04
set corners [dict create \
    SS [dict create role slow \
        cell_late  [expr {(1 + $ocv) * (1 + $aging_slow)}] \
        cell_early [expr {1 - $ocv}] \
        clock_cell_late  [expr {(1 + $ocv) * (1 + $aging_slow)}] \
        clock_cell_early [expr {1 - $ocv}] \
        sram_late  [expr {(1 + $sram_ocv) * (1 + $aging_slow)}] \
        sram_early [expr {1 - $sram_ocv}]] \
    TT [dict create role typical \
        cell_late  [expr {1 + $ocv}] \
        cell_early [expr {1 - $ocv}] \
        clock_cell_late  [expr {1 + $ocv}] \
        clock_cell_early [expr {1 - $ocv}] \
        sram_late  [expr {1 + $sram_ocv}] \
        sram_early [expr {1 - $sram_ocv}]] \
    FF [dict create role fast \
        cell_late  [expr {1 + $ocv}] \
        cell_early [expr {(1 - $ocv) * (1 - $aging_fast)}] \
        clock_cell_late  [expr {1 + $ocv}] \
        clock_cell_early [expr {1 - $ocv}] \
        sram_late  [expr {1 + $sram_ocv}] \
        sram_early [expr {(1 - $sram_ocv) * (1 - $aging_fast)}]]]

# limits in ps, tighter than the kit's 320 ps
set max_transition 70
set clock_max_transition 40

# clock trunk layers for the clock-tree stage
set trunk_layers_partition {M5 M6}
set trunk_layers_top {M6 M7}

proc copy_liberty {source target} {
    set in [open $source rb]
    if {[string match *.gz $source]} {
        zlib push gunzip $in
    }
    set text [read $in]
    close $in
    if {![regexp {library\s*\(} $text] || ![regexp {cell\s*\(} $text]} {
        error "$source does not read as a Liberty library"
    }
    set tmp $target.part
    set fh [open $tmp wb]
    puts -nonewline $fh $text
    close $fh
    file rename -force $tmp $target
    return $text
}

proc liberty_limit {text} {
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
        return $value
    }
    error "no default_max_transition in a kit library"
}

file mkdir $out
set settings_files {}
dict for {corner figures} $corners {
    set folder [file join $out lib $corner]
    file mkdir $folder
    set cell_libs {}
    foreach flavour $flavours {
        foreach {family date} $families {
            set name asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib
            set source [file join $kit $name]
            if {![file exists $source]} {
                set source $source.gz
            }
            if {![file exists $source]} {
                error "missing kit library $name"
            }
            set target [file join $folder $name]
            set text [copy_liberty $source $target]

            # the cell libraries are in ps
            if {[liberty_limit $text] < $max_transition} {
                error "$name limits transitions to [liberty_limit $text] ps, below the $max_transition ps set here"
            }
            foreach key {voltage temperature} {
                if {![regexp "nom_$key\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
                    error "no nom_$key in $name"
                }
                dict set figures $key $value
            }
            lappend cell_libs $target
        }
    }

    # derates must never loosen the kit
    foreach key {cell_late clock_cell_late sram_late} {
        if {[dict get $figures $key] < 1.05} {
            error "$corner $key [dict get $figures $key] is below the 5% OCV floor"
        }
    }
    foreach key {cell_early clock_cell_early sram_early} {
        if {[dict get $figures $key] > 0.95} {
            error "$corner $key [dict get $figures $key] is above the 5% OCV floor"
        }
    }
    dict set figures cell_libs $cell_libs
    dict set corners $corner $figures
}

# SRAM views exist at the typical corner only
set sram_folder [file join $out lib sram]
file mkdir $sram_folder
set sram_libs {}
foreach sram $srams {
    set target [file join $sram_folder $sram.lib]
    copy_liberty [file join $kit $sram.lib] $target
    lappend sram_libs $target
}

# settings files
dict for {corner figures} $corners {
    set path [file join $out longlife_$corner.tcl]
    set fh [open $path.part w]
    puts $fh "# written by flow/setup_views.tcl from $kit"
    puts $fh "set ::longlife(corner) $corner"
    foreach key {role voltage temperature} {
        puts $fh "set ::longlife($key) [dict get $figures $key]"
    }
    foreach key {cell_late cell_early clock_cell_late clock_cell_early sram_late sram_early} {
        puts $fh [format "set ::longlife(%s) %.4f" $key [dict get $figures $key]]
    }
    puts $fh "set ::longlife(net_late) [format %.4f [expr {1 + $ocv}]]"
    puts $fh "set ::longlife(net_early) [format %.4f [expr {1 - $ocv}]]"
    puts $fh "set ::longlife(max_transition) $max_transition"
    puts $fh "set ::longlife(clock_max_transition) $clock_max_transition"
    puts $fh "set ::longlife(srams) [list $srams]"
    puts $fh "set ::longlife(cell_libs) [list [dict get $figures cell_libs]]"
    puts $fh "set ::longlife(sram_libs) [list $sram_libs]"
    puts $fh "set ::longlife(trunk_layers_partition) [list $trunk_layers_partition]"
    puts $fh "set ::longlife(trunk_layers_top) [list $trunk_layers_top]"
    close $fh
    file rename -force $path.part $path
    lappend settings_files $path
}

puts "views in $out: [llength $settings_files] corners, [llength [dict get $corners SS cell_libs]] cell libraries each, [llength $sram_libs] SRAM libraries"
