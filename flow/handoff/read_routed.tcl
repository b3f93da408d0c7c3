# Reads a routed level for timing at one corner, after its settings: the
# kit, the long-life views of the corner, the level's database and its
# parasitics. At the top the partition comes in as its abstract and its
# timing view of the same corner. The SDC is read after the parasitics, as
# sign-off does, so that the port budgets find their reference pins on the
# extracted clock tree.
proc read_routed_level {corner database} {
  uplevel #0 {source flow/common/read_lef.tcl}
  if {[info exists ::partition_lef]} {
    read_lef $::partition_lef
  }
  read_longlife_views $corner $::views_dir
  if {[info exists ::partition_lib]} {
    if {$::partition_lib eq ""} {
      error "PARTITION_LIB names no timing view of the partition, so paths into it would go untimed"
    }
    set lib [string map [list _SS.lib _$corner.lib] $::partition_lib]
    if {![file exists $lib]} {
      error "no timing view $lib of the partition"
    }
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_spef $::result_dir/$::design_name.$corner.spef
}
