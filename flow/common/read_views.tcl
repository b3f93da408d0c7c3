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

# Reads the cell views of more corners into a session that has read one
# already. Each cell then takes its delays from the last library read, so the
# scenes must exist before anything is timed.
proc read_longlife_libraries {corners {views_dir build/views}} {
  set files [dict create]
  foreach corner $corners {
    set settings [file join $views_dir longlife_$corner.tcl]
    if {![file exists $settings]} {
      error "no long-life views for $corner in $views_dir: run flow/setup_views.tcl first"
    }
    unset -nocomplain ::longlife
    source $settings
    dict set files $corner [concat $::longlife(cell_libs) $::longlife(sram_libs)]
  }
  foreach corner $corners {
    if {$corner ne $::env(TIMING_CORNER)} {
      foreach lib [lrange [dict get $files $corner] 0 end-[llength $::longlife(sram_libs)]] {
        read_liberty $lib
      }
    }
  }
  return $files
}

# One mode and one scene a corner, each with its own reading of the SDC,
# because the long-life derates differ between the corners.
proc define_longlife_scenes {files sdc} {
  dict for {corner libs} $files {
    set ::env(TIMING_CORNER) $corner
    read_sdc -mode $corner $sdc
  }
  dict for {corner libs} $files {
    define_scene $corner -mode $corner -liberty $libs
  }
  set ::env(TIMING_CORNER) [lindex [dict keys $files] 0]
}
