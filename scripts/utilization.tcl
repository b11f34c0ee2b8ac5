# INPUTS
# MRE_DB is the placed database and MRE_SYNTH_STAT the Yosys stat report of the same run.
foreach name {MRE_DB MRE_SYNTH_STAT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "utilization: FAIL, $name is not set or names no file"
    exit 1
  }
}
set stat [open $::env(MRE_SYNTH_STAT)]
set found [regexp {Chip area for module '\\mre': ([0-9.]+)} [read $stat] -> synth_area]
close $stat
if {!$found} {
  puts "utilization: FAIL, no chip area in $::env(MRE_SYNTH_STAT)"
  exit 1
}

# AREAS
read_db $::env(MRE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  switch -- [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_SPACER {}
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
if {$core_area <= $macro_area || $cell_area == 0.0} {
  puts "utilization: FAIL, core $core_area um2, macros $macro_area um2, cells $cell_area um2"
  exit 1
}

# REPORT
# The starting figure is what the flow sized the core from: synthesized cells and macros over the core.
set starting [expr {100.0 * $synth_area / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization: core %.0f um2, macros %.0f um2, placed cells %.0f um2, synthesized %.0f um2" \
  $core_area $macro_area $cell_area $synth_area]
puts [format "utilization: starting %.1f%%, placed %.1f%% of the core, cells %.1f%% of the free area" \
  $starting $placed $free]

# BOUNDS
if {abs($starting - 53.0) > 3.0} {
  puts [format "utilization: FAIL, starting utilization is %.1f%%, outside 53%% +-3" $starting]
  exit 1
}
puts "utilization: pass"
