proc fail {message} {
  puts "integration_load: FAIL, $message"
  exit 1
}
foreach name {MRE_VIEWS_DIR MRE_CORNER MRE_LOAD_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(MRE_VIEWS_DIR)
set corner $::env(MRE_CORNER)
if {$corner ni {ss ff}} {
  fail "MRE_CORNER is $corner, not ss or ff"
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set block_lef $views/mre.lef
set block_lib $views/mre_$corner.lib
foreach file [list $tech_lef $block_lef $block_lib] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# VIEWS
read_lef $tech_lef
read_lef $block_lef
read_liberty $block_lib
set master [[ord::get_db] findMaster mre]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$block_lef gives no block master mre"
}
if {[get_lib_cells -quiet */mre] eq ""} {
  fail "$block_lib gives no cell mre"
}

# TOP NETLIST
# One top port for every signal pin of the abstract, buses rebuilt from the bit names.
set buses [dict create]
set signal_pins 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies u_mre/[$mterm getName]
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
if {[dict size $buses] == 0} {
  fail "the abstract of mre has no signal pins"
}
file mkdir $::env(MRE_LOAD_DIR)
set top_netlist $::env(MRE_LOAD_DIR)/mre_top.v
set handle [open $top_netlist w]
puts $handle "module mre_top ([join [lsort [dict keys $buses]] {, }]);"
foreach port [lsort [dict keys $buses]] {
  set indices [dict get $buses $port]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $handle "  [dict get $directions $port] $range$port;"
}
set connections {}
foreach port [lsort [dict keys $buses]] {
  lappend connections ".$port\($port\)"
}
puts $handle "  mre u_mre ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_netlist
link_design mre_top
# write_timing_model gives the supplies as plain pins without arcs, so they are left out here.
set model_pins 0
foreach pin [get_pins u_mre/*] {
  if {[get_full_name $pin] ni $supplies} {
    incr model_pins
  }
}
if {$model_pins != $signal_pins} {
  fail "the abstract has $signal_pins signal pins and the timing model $model_pins"
}
puts "integration_load: top netlist $top_netlist, [dict size $buses] ports, $signal_pins signal pins on the abstract and the model"

# FLOORPLAN
# The block is placed as a fixed macro 20 um inside a die with room around it.
set block [ord::get_db_block]
set width [$master getWidth]
set height [$master getHeight]
set margin [ord::microns_to_dbu 20]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
place_inst -name u_mre -location [list 20 20] -orientation R0 -status FIRM
set instance [$block findInst u_mre]
set box [$instance getBBox]
puts [format "integration_load: u_mre placed %s at (%.3f, %.3f) to (%.3f, %.3f) um" \
  [$instance getPlacementStatus] \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
if {[$instance getPlacementStatus] ne "FIRM"} {
  fail "u_mre is not placed"
}

# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# CLOCK-PIN LATENCY
# The model gives each clock pin's insertion delay to the block's registers as the earliest and
# latest sink (min_clock_tree_path, max_clock_tree_path), rising edge.
proc tree_path {lib pin type} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "$lib has no pin $pin"
  }
  set rest [string range $text $start end]
  set next [regexp -indices -start 1 -inline {\n    (pin|bus)\(} $rest]
  if {[llength $next]} {
    set rest [string range $rest 0 [lindex $next 0 0]]
  }
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $rest -> value]} {
    fail "$lib gives no $type for $pin"
  }
  return $value
}
set insertion [dict create]
foreach clock {clk cfg_clk} {
  set early [tree_path $block_lib $clock min_clock_tree_path]
  set late [tree_path $block_lib $clock max_clock_tree_path]
  dict set insertion $clock [expr {($early + $late) / 2.0}]
  puts [format "integration_load: %s %s insertion delay in the model %.1f to %.1f ps, midpoint %.1f ps" \
    $corner $clock $early $late [dict get $insertion $clock]]
}

# PORT BUDGETS
# The budgets count from the block's register clock, so the logic outside is clocked by virtual
# clocks whose latency is the midpoint of the model's insertion delay, as a top whose registers
# are balanced to the block's would be.
create_clock -name clk_outside -period 889
create_clock -name cfg_clk_outside -period 4000
set_clock_latency [dict get $insertion clk] [get_clocks clk_outside]
set_clock_latency [dict get $insertion cfg_clk] [get_clocks cfg_clk_outside]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk clk_outside} -group {cfg_clk cfg_clk_outside}
set_load 5 [all_outputs]

set groups {
  {west_in      input  clk_outside     400    {vec_valid vec_data* luma_valid luma_data* col_valid col_data*}}
  {west_out     output clk_outside     400    {vec_ready luma_ready col_ready}}
  {north_in     input  clk_outside     320    {ref_req_ready ref_rsp_valid ref_rsp_data*}}
  {north_out    output clk_outside     355    {ref_req_valid ref_req_data*}}
  {decision_in  input  clk_outside     355    {dec_ready}}
  {decision_out output clk_outside     355    {dec_valid dec_data*}}
  {field_in     input  clk_outside     445    {fld_ready}}
  {field_out    output clk_outside     445    {fld_valid fld_data*}}
  {register_in  input  cfg_clk_outside 2000   {cfg_req cfg_we cfg_addr* cfg_wdata*}}
  {register_out output cfg_clk_outside 2000   {cfg_ack cfg_rdata*}}
  {scan_in      input  clk_outside     355.6  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}}
  {scan_out     output clk_outside     355.6  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}}
  {scan_in_cfg  input  cfg_clk_outside 1600   {scan_in[15]}}
  {scan_out_cfg output cfg_clk_outside 1600   {scan_out[15]}}
  {resets       input  clk_outside     0      {rst_n}}
  {resets_cfg   input  cfg_clk_outside 0      {cfg_rst_n}}
}
foreach group $groups {
  lassign $group name direction clock budget patterns
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $budget $ports
    set_input_delay -clock $clock -min 0 $ports
  } else {
    set_output_delay -clock $clock -max $budget $ports
    set_output_delay -clock $clock -min 0 $ports
  }
}

# The resets enter only their synchronizers, as in the block's own constraints.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# PORT SLACK
proc worst_slack {ports direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return ""
  }
  set path [lindex $ends 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "%-13s %-6s %-16s %7s %8s %8s  %-24s %s" group dir clock budget setup hold \
  "worst setup at" "worst hold at"]
foreach group $groups {
  lassign $group name direction clock budget patterns
  set ports [get_ports $patterns]
  set setup [worst_slack $ports $direction max]
  set hold [worst_slack $ports $direction min]
  if {$setup eq "" || ($hold eq "" && ![string match resets* $name])} {
    fail "no $direction path to time in group $name"
  }
  foreach result [list $setup $hold] {
    if {$result ne "" && abs([lindex $result 0]) > 1e6} {
      fail "group $name has no finite slack"
    }
  }
  set hold_text [expr {$hold eq "" ? "-" : [format %.1f [lindex $hold 0]]}]
  puts [format "%-13s %-6s %-16s %7s %8.1f %8s  %-24s %s" $name $direction $clock $budget \
    [lindex $setup 0] $hold_text [lindex $setup 1] [lindex $hold 1]]
}

# EXAMPLE PATHS
report_checks -from [get_ports {ref_rsp_data*}] -path_delay max -format full_clock_expanded
report_checks -to [get_ports {dec_data*}] -path_delay min -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
