foreach name {MRE_VIEWS_DIR MRE_VIEWS_MODE MRE_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_views_sdc: FAIL, $name is not set"
    exit 1
  }
}
set views $::env(MRE_VIEWS_DIR)
set mode $::env(MRE_VIEWS_MODE)
set sdc $views/mre_$mode.sdc
foreach file [list $views/mre.v $sdc] {
  if {![file exists $file]} {
    puts "read_views_sdc: FAIL, $file is missing"
    exit 1
  }
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# NETLIST AND SS LIBRARIES
suppress_msg 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    if {[llength $files] != 1} {
      puts "read_views_sdc: FAIL, [llength $files] SS libraries for $group $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $views/mre.v
link_design mre

# CONSTRAINTS
# A name that matches nothing is only a warning in sta, so the session's messages are logged and
# any warning fails the read, as does anything that check_setup reports.
set log $::env(MRE_LOG)
file mkdir [file dirname $log]
log_begin $log
set failed [catch {read_sdc $sdc} message]

# In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# so the gated registers launch nothing and the chain hops after them read as unconstrained.
# Sign-off times them; here every other class of check_setup still applies.
if {$mode eq "shift"} {
  check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
} else {
  check_setup -verbose
}
log_end
if {$failed} {
  puts "read_views_sdc: FAIL, $sdc: $message"
  exit 1
}
set handle [open $log]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  puts $text
  puts "read_views_sdc: FAIL, $sdc read with the messages above"
  exit 1
}

# SUMMARY
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {[llength $clocks] != 2} {
  puts "read_views_sdc: FAIL, $sdc gives the clocks {$clocks}"
  exit 1
}
puts "read_views_sdc: $sdc read clean, clocks $clocks"
