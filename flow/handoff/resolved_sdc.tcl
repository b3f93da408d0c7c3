foreach name {SDC_LEVEL SDC_CORNER SDC_DATABASE SDC_FILES SDC_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
source flow/$::env(SDC_LEVEL)/settings.tcl
source flow/common/platform.tcl
source flow/common/read_views.tcl
source flow/handoff/read_routed.tcl
set_thread_count $thread_count

# one mode and one corner a session
# The mode's files take the corner's derates from the long-life settings and
# their port budgets from the clock tree, so the copy written here holds
# plain figures and reads without this checkout.
read_routed_level $::env(SDC_CORNER) $::env(SDC_DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
