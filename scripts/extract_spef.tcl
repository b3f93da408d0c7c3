# openroad -no_init -exit scripts/extract_spef.tcl, with
#   EXTRACT_DEF    the level's DEF with its routes
#   EXTRACT_LEFS   LEFs beyond the kit's, such as the partition's abstract
#   EXTRACT_SPEF   the parasitics to write
# Extracts a routed DEF with OpenROAD's extraction and the kit's rules, each
# via cut taking the resistance that the platform's RC settings give it. The
# layout tool's own extraction read a long clock wire of the top 20% lighter
# (12.3 against 14.7 fF on clknet_0_cfg_clk), and its slews at the wire's
# end 10 ps lower, than sign-off's parasitics did (pasiphae_acl-route-10).
source flow/common/platform.tcl

foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach path [concat [list $::env(EXTRACT_DEF) $::rc_tcl] $::env(EXTRACT_LEFS)] {
  if {![file exists $path]} {
    error "no file $path"
  }
}

source flow/common/read_lef.tcl
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance, kOhm a cut in the platform's settings, ohms in the database
set settings [open $::rc_tcl]
set vias 0
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "the platform's RC settings name a via $via that the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "no via resistance found in $::rc_tcl"
}
puts "extract: $vias via layers with the platform's resistance"

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
