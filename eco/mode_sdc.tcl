# INPUTS
# One mode's SDC at one corner is read as sign-off reads it, a session for each, and written to
# MRE_MODE_SDC with every port budget resolved against that corner's mean clock arrival. The
# leakage session reads all six side by side, and the budgets' helper serves one mode a session.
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

# The port loads came after the parasitics, so these are read again before timing.
read_spef $::env(MRE_SPEF)
report_worst_slack -max
report_worst_slack -min

# A driving cell is written without its library, which another session with several corners could
# then take from the wrong one: each gets this corner's library named.
file mkdir [file dirname $::env(MRE_MODE_SDC)]
write_sdc $::env(MRE_MODE_SDC).raw
set raw [open $::env(MRE_MODE_SDC).raw]
set sdc [open $::env(MRE_MODE_SDC) w]
while {[gets $raw line] >= 0} {
  if {[regexp {^set_driving_cell -lib_cell (\S+) } $line -> cell]} {
    set library [get_name [[lindex [get_lib_cells */$cell] 0] liberty_library]]
    set line "set_driving_cell -library $library [string range $line 17 end]"
  }
  puts $sdc $line
}
close $raw
close $sdc
file delete $::env(MRE_MODE_SDC).raw
puts "mode_sdc: $::env(MRE_MODE) at $::env(MRE_CORNER) written to $::env(MRE_MODE_SDC)"
