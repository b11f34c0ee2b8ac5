source $::env(SCRIPTS_DIR)/load.tcl

foreach name {MRE_VIEWS_MODE MRE_VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views_sdc: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(MRE_VIEWS_MODE)
set mode_sdc $::env(MRE_CONSTRAINTS)/$mode.sdc
foreach file [list $mode_sdc $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef] {
  if {![file exists $file]} {
    puts "write_views_sdc: FAIL, $file is missing"
    exit 1
  }
}

# DESIGN AT BOTH CORNERS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# MODE CONSTRAINTS
# The port budgets take their reference register from the routed tree, as in sign-off. With both
# corners loaded it is the register nearest the mean arrival at both, so one file serves SS and FF.
set ::clock_tree_built 1
source $mode_sdc

# RESOLVED COPY
file mkdir $::env(MRE_VIEWS_DIR)
set out $::env(MRE_VIEWS_DIR)/mre_$mode.sdc
write_sdc -no_timestamp $out
set handle [open $out]
set text [read $handle]
close $handle
foreach pattern {source /opt/ /work/ MRE_ at_mean_arrival} {
  if {[string first $pattern $text] >= 0} {
    puts "write_views_sdc: FAIL, $out still contains '$pattern'"
    exit 1
  }
}
if {![regexp -line {^create_clock } $text] || ![regexp -line {^set_input_delay } $text]} {
  puts "write_views_sdc: FAIL, $out has no clock or no input delay"
  exit 1
}
puts "write_views_sdc: $out, [llength [split $text \n]] lines"
