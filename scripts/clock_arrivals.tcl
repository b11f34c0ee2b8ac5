# CLOCK ARRIVALS FOR THE INTEGRATION NOTES
# The earliest, mean and latest rising arrival at the register clock pins of each clock, SRAM
# clock pins included, at one corner (MRE_CORNER ss or ff) with extracted parasitics. It reports
# figures and judges nothing (make clock-arrivals). A missing input or a clock without sinks fails.
foreach name {MRE_DB MRE_SDC MRE_SPEF MRE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_arrivals: FAIL, $name is not set"
    exit 1
  }
}
foreach name {MRE_DB MRE_SDC MRE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "clock_arrivals: FAIL, $::env($name) is missing"
    exit 1
  }
}
set corner [string toupper $::env(MRE_CORNER)]
if {$corner ni {SS FF}} {
  puts "clock_arrivals: FAIL, MRE_CORNER is $::env(MRE_CORNER), not ss or ff"
  exit 1
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_db $::env(MRE_DB)
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The releases of 2021 and 2022, which the platform lists; a later FF release lies beside them.
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2[12]*.lib*]
    if {[llength $files] != 1} {
      puts "clock_arrivals: FAIL, [llength $files] $corner libraries for $group $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_sdc $::env(MRE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MRE_SPEF)
sta::find_timing 1
foreach clock {clk cfg_clk} {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    puts "clock_arrivals: FAIL, no sinks of $clock"
    exit 1
  }
  set sum 0.0
  set low Inf
  set high -Inf
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      puts "clock_arrivals: FAIL, no arrival at [get_full_name $pin]"
      exit 1
    }
    set arrival [expr {[$path arrival] * 1e12}]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "clock_arrivals: %s %s, %d sinks, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
    $corner $clock [llength $sinks] $low [expr {$sum / [llength $sinks]}] $high]
}
