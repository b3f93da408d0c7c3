# Reads the Liberty views of one corner of the long-life set that
# flow/setup_views.tcl writes. The derates come with the SDC, which finds the
# corner in TIMING_CORNER.
proc read_longlife_views {corner {views_dir build/views}} {
  set settings [file join $views_dir longlife_$corner.tcl]
  if {![file exists $settings]} {
    error "no long-life views for $corner in $views_dir: run flow/setup_views.tcl first"
  }
  unset -nocomplain ::longlife
  source $settings
  if {$::longlife(corner) ne $corner} {
    error "$settings holds corner $::longlife(corner), not $corner"
  }
  foreach lib [concat $::longlife(cell_libs) $::longlife(sram_libs)] {
    if {![file exists $lib]} {
      error "missing view $lib"
    }
    read_liberty $lib
  }
  set ::env(TIMING_CORNER) $corner
}
