if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set ::platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# files of the kit
set ::tech_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
set ::cell_lefs {}
foreach flavour {R L SL} {
  lappend ::cell_lefs [file join $::platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
set ::macro_lefs {}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  lappend ::macro_lefs [file join $::platform_dir lef $macro.lef]
}
set ::tracks_tcl [file join $::platform_dir openRoad make_tracks.tcl]
set ::rc_tcl [file join $::platform_dir setRC.tcl]

# cells the layout names
set ::site asap7sc7p5t
set ::tap_master TAPCELL_ASAP7_75t_R
# each threshold flavour has rows of its own implant, so fills of all three
set ::filler_masters {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::filler_masters ${cell}_ASAP7_75t_$flavour
  }
}

# grids
set ::site_width 0.054
set ::row_height 0.270
set ::manufacturing_grid 0.001

foreach path [concat [list $::tech_lef $::tracks_tcl $::rc_tcl] $::cell_lefs $::macro_lefs] {
  if {![file exists $path]} {
    error "kit file missing: $path"
  }
}
