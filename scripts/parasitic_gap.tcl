# PARASITIC ESTIMATE AGAINST EXTRACTION
#
# Compares the setup slack that the flow sees at global route (global-route parasitics, the flow's
# estimate when it last repairs) with the slack on the routed database with its extracted SPEF, on
# the worst endpoints after extraction. Run in the flow's environment (make parasitic-gap), twice:
#
#   MRE_GAP_STAGE=final  6_final.odb, 6_final.sdc, 6_final.spef: writes the worst MRE_GAP_COUNT
#                        setup endpoints with slack, and for the worst path its cell delay, wire
#                        delay and each cell's place, to MRE_GAP_DIR/final.tsv and path.rpt
#   MRE_GAP_STAGE=grt    5_1_grt.odb and 6_final.sdc, routed globally again, with global-route parasitics:
#                        reads final.tsv, writes the slack of the same endpoints to grt.tsv and the
#                        table of both to gap.rpt
#
# The two databases hold the same cells (detailed route and the final stage add only fill), so the
# endpoints match by name. A missing endpoint, an empty list or a missing input fails.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {MRE_GAP_STAGE MRE_GAP_DIR MRE_GAP_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "parasitic_gap: FAIL, $name is not set"
    exit 1
  }
}
set stage $::env(MRE_GAP_STAGE)
set dir $::env(MRE_GAP_DIR)
file mkdir $dir

proc mre_gap_fail {message} {
  puts "parasitic_gap: FAIL, $message"
  exit 1
}

proc mre_endpoint_slack {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    mre_gap_fail "endpoint $name is not in the database"
  }
  set slack [get_property $pins slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    mre_gap_fail "no setup slack at $name ($slack)"
  }
  return $slack
}

if {$stage eq "final"} {
  foreach file {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $::env(RESULTS_DIR)/$file]} {
      mre_gap_fail "$::env(RESULTS_DIR)/$file is missing"
    }
  }
  load_design 6_final.odb 6_final.sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ends [find_timing_paths -path_delay max -group_path_count $::env(MRE_GAP_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    mre_gap_fail "no setup paths"
  }
  set out [open $dir/final.tsv w]
  foreach path_end $ends {
    puts $out "[get_full_name [get_property $path_end endpoint]]\t[format %.2f [get_property $path_end slack]]"
  }
  close $out

  # The worst path, point by point: an output pin's delay is its cell's, an input pin's the wire's.
  set worst [lindex $ends 0]
  set rpt [open $dir/path.rpt w]
  set previous ""
  set cell 0.0
  set wire 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delay}]
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        puts $rpt [format "%-60s %-28s cell %7.2f ps at %7.2f %7.2f um" [get_full_name $pin] \
          [[$inst getMaster] getName] $delay [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } else {
        set wire [expr {$wire + $delay}]
        puts $rpt [format "%-60s %-28s wire %7.2f ps" [get_full_name $pin] "" $delay]
      }
    }
    set previous $arrival
  }
  puts $rpt [format "worst path: slack %.2f ps, cell delay %.2f ps, wire delay %.2f ps" \
    [get_property $worst slack] $cell $wire]
  close $rpt
  puts "parasitic_gap: [llength $ends] endpoints written, worst [format %.2f [get_property $worst slack]] ps"
  exit 0
}

if {$stage ne "grt"} {
  mre_gap_fail "MRE_GAP_STAGE is $stage, not final or grt"
}
foreach file [list 5_1_grt.odb 6_final.sdc] {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    mre_gap_fail "$::env(RESULTS_DIR)/$file is missing"
  }
}
if {![file exists $dir/final.tsv]} {
  mre_gap_fail "$dir/final.tsv is missing: run the final stage first"
}
# The routes of the global-route stage are not kept in a form that gives parasitics again (its
# guides do not), so the global route is run again on that stage's database, with the platform's
# layer settings and the clock layers of flow/route_layers.tcl. The final SDC serves both sides,
# so that only the parasitics differ.
load_design 5_1_grt.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-M7
global_route
estimate_parasitics -global_routing
set in [open $dir/final.tsv]
set rows {}
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    mre_gap_fail "unparsed line in final.tsv: $line"
  }
  lappend rows $fields
}
close $in
if {[llength $rows] == 0} {
  mre_gap_fail "final.tsv is empty"
}
set out [open $dir/grt.tsv w]
set rpt [open $dir/gap.rpt w]
puts $rpt [format "%-64s %10s %10s %10s" endpoint "grt (ps)" "final (ps)" "gap (ps)"]
set gaps {}
foreach row $rows {
  lassign $row name final
  set grt [mre_endpoint_slack $name]
  puts $out "$name\t[format %.2f $grt]"
  set gap [expr {$grt - $final}]
  lappend gaps $gap
  puts $rpt [format "%-64s %10.2f %10.2f %10.2f" $name $grt $final $gap]
}
close $out
set sorted [lsort -real $gaps]
puts $rpt [format "endpoints %d, gap (global route minus extracted) from %.2f to %.2f ps, median %.2f ps" \
  [llength $gaps] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
close $rpt
puts "parasitic_gap: [llength $gaps] endpoints compared"
exit 0
