# One mode's SDC at one corner, read on the routed database as sign-off reads it (a session for each
# mode and corner) and written again with every port budget resolved against the registers' mean
# clock arrival at that corner. The leakage session reads all six side by side, and the budgets'
# own helper serves one mode a session.
foreach name {MRE_DB MRE_SPEF MRE_MODE MRE_CORNER MRE_MODE_SDC MRE_CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "mode_sdc: FAIL, $name is not set"
    exit 1
  }
}
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $::env(MRE_CORNER)]

if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(MRE_DB)
read_spef $::env(MRE_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(MRE_CONSTRAINTS) $::env(MRE_MODE).sdc]
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
file mkdir [file dirname $::env(MRE_MODE_SDC)]
write_sdc $::env(MRE_MODE_SDC)
puts "mode_sdc: $::env(MRE_MODE) at $::env(MRE_CORNER) written to $::env(MRE_MODE_SDC)"
