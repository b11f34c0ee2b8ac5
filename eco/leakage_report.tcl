# INPUTS
# MRE_DB and MRE_SPEF name the database and its parasitics, MRE_LEAKAGE_TSV the classes written.
# With MRE_LEAKAGE_BEFORE, the classes of the start, both go side by side into MRE_LEAKAGE_TABLE.
# Each database is read in a session of its own with the same libraries, mode and activity.
foreach name {MRE_DB MRE_SPEF MRE_CONSTRAINTS MRE_LEAKAGE_TSV TYPICAL_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "leakage_report: FAIL, $name is not set"
    exit 1
  }
}

if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MRE_DB)
read_spef $::env(MRE_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(MRE_CONSTRAINTS) func.sdc]
set_propagated_clock [all_clocks]

# ACTIVITY
# No workload: every input toggles at 0.1 of the clock with a duty of 0.5 (OpenSTA's default, set
# here so that both sessions state it). Leakage depends on the state only through the duty.
set_power_activity -input -activity 0.1 -duty 0.5

# CLASSES
set scene [sta::cmd_scene]
set classes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set class physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set class [dict get {R RVT L LVT SL SLVT} $vt]
  } else {
    puts "leakage_report: FAIL, no Vt in the name of [$master getName] ([$inst getName])"
    exit 1
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    if {$class eq "physical"} {
      dict incr classes $class,cells
      continue
    }
    puts "leakage_report: FAIL, [$inst getName] ([$master getName]) has no Liberty cell"
    exit 1
  }
  set leakage [lindex [sta::instance_power $sta_inst $scene] 2]
  dict incr classes $class,cells
  dict set classes $class,watts [expr {([dict exists $classes $class,watts] ? [dict get $classes $class,watts] : 0.0) + $leakage}]
}

set order {RVT LVT SLVT physical macro}
set stream [open $::env(MRE_LEAKAGE_TSV) w]
puts $stream "class\tcells\tleakage_uw"
set logic 0.0
foreach class $order {
  set cells [expr {[dict exists $classes $class,cells] ? [dict get $classes $class,cells] : 0}]
  set watts [expr {[dict exists $classes $class,watts] ? [dict get $classes $class,watts] : 0.0}]
  puts $stream [format "%s\t%d\t%.4f" $class $cells [expr {$watts * 1e6}]]
  puts [format "leakage_report: %-8s %7d cells %10.3f uW" $class $cells [expr {$watts * 1e6}]]
}
close $stream

# BEFORE AND AFTER
if {![info exists ::env(MRE_LEAKAGE_BEFORE)] || $::env(MRE_LEAKAGE_BEFORE) eq ""} {
  exit 0
}
proc read_classes {file} {
  set found [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] class cells microwatts
    dict set found $class [list $cells $microwatts]
  }
  close $stream
  return $found
}
set before [read_classes $::env(MRE_LEAKAGE_BEFORE)]
set after [read_classes $::env(MRE_LEAKAGE_TSV)]
set table [open $::env(MRE_LEAKAGE_TABLE) w]
puts $table "Leakage at TT (typical libraries, func mode, inputs at activity 0.1 and duty 0.5), uW"
puts $table "before: $::env(MRE_LEAKAGE_BEFORE)"
puts $table "after:  $::env(MRE_LEAKAGE_TSV)"
puts $table ""
puts $table [format "%-16s %8s %10s %8s %10s %8s" class cells before cells after change]
set sums [dict create before 0.0 after 0.0]
foreach class $order {
  lassign [dict get $before $class] cells_before uw_before
  lassign [dict get $after $class] cells_after uw_after
  set change [expr {$uw_before > 0 ? 100.0 * ($uw_after - $uw_before) / $uw_before : 0.0}]
  puts $table [format "%-16s %8d %10.3f %8d %10.3f %7.1f%%" $class $cells_before $uw_before $cells_after $uw_after $change]
  if {$class in {RVT LVT SLVT}} {
    dict set sums before [expr {[dict get $sums before] + $uw_before}]
    dict set sums after [expr {[dict get $sums after] + $uw_after}]
  }
}
set change [expr {100.0 * ([dict get $sums after] - [dict get $sums before]) / [dict get $sums before]}]
puts $table [format "%-16s %8s %10.3f %8s %10.3f %7.1f%%" "standard cells" "" [dict get $sums before] "" [dict get $sums after] $change]
close $table
puts [format "leakage_report: standard cells %.3f uW before, %.3f uW after (%.1f%%)" [dict get $sums before] [dict get $sums after] $change]
