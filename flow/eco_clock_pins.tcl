# CLOCK PINS ACROSS A MACRO
# Leaf nets of the register tree are routed as signal nets, on M2 to M4 in global route's guides,
# and the SRAMs block those layers. A leaf net can then run round a macro to reach registers on its
# far side: in run final7 five port registers west of u_vec_ingest.u_strip0.u_ram had 87 ps of
# clock-pin slew at TT, against the specification's 60, from clkbuf_leaf_8_clk_root_regs 21 um away
# through 104 um of M2 and M3 (runs/final7.rst). A register whose clock-pin slew at SS is over
# MRE_ECO_PIN_SLEW ps and whose leaf buffer lies across a macro takes the nearest leaf of the same
# tree on its own side. Registers under that slew keep their leaf, such as those whose leaf wire
# crosses the macro on M5 to M7 (25 to 27 ps at TT in final7), since a move would only change their
# latency and hold. Detailed route sweeps the whole block, but keeps the routed nets for its first
# iterations.
#
# A leaf of the gate copies' tree whose registers come late is fed from an earlier net of the tree
# in the same step (LATE GATE LEAVES below).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_start.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(MRE_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(MRE_ECO_PIN_DISTANCE) * $dbu}]

proc mre_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The net at the top of the buffer chain above a net, or the root if the chain reaches it, and the
# count of inverters on the way.
proc mre_chain_top {net root} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$net eq $root} {
      return [list $net $inversions]
    }
    if {$driver eq "NULL" || ![mre_repeater [$driver getInst]]} {
      return [list $net $inversions]
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [list $net $inversions]
    }
    set net $input
  }
}

# A register's clock pin: an input of signal type CLOCK on a cell that is not a clock gate or a macro.
proc mre_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"
    && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc mre_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A horizontal or upright segment crosses a macro's outline.
proc mre_crosses {macros x1 y1 x2 y2} {
  foreach macro $macros {
    lassign $macro left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left
        && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

# Both L-shaped paths between two points cross a macro.
proc mre_macro_between {macros x1 y1 x2 y2} {
  return [expr {
    ([mre_crosses $macros $x1 $y1 $x2 $y1] || [mre_crosses $macros $x2 $y1 $x2 $y2]) &&
    ([mre_crosses $macros $x1 $y1 $x1 $y2] || [mre_crosses $macros $x1 $y2 $x2 $y2])}]
}

# Leaf nets of the register tree
# A net with a single register (an SRAM's own clock buffer, which may also feed one register) is
# never a target.
set root [$block findNet clk_root]
if {$root eq "NULL"} {
  error "eco_clock_pins: no net clk_root"
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![mre_repeater [$driver getInst]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    incr registers [mre_register_clock $iterm]
  }
  if {$registers < 2} continue
  lassign [mre_chain_top $net $root] top inversions
  if {$top ne $root || $inversions % 2 != 0} continue
  lappend leaves [list $net $driver {*}[mre_center $driver]]
}
puts "eco_clock_pins: [llength $leaves] leaf nets under clk_root"
if {[llength $leaves] == 0} {
  error "eco_clock_pins: no leaf nets found under clk_root"
}

set moves {}
set stranded {}
foreach leaf $leaves {
  lassign $leaf net driver driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![mre_register_clock $iterm]} continue
    lassign [mre_center $iterm] x y
    if {![mre_macro_between $macros $x $y $driver_x $driver_y]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew <= $::env(MRE_ECO_PIN_SLEW)} continue
    set best ""
    foreach other $leaves {
      lassign $other other_net other_driver other_x other_y
      if {$other_net eq $net} continue
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance > $limit || [mre_macro_between $macros $x $y $other_x $other_y]} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other_net]
      }
    }
    set was [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$best eq ""} {
      lappend stranded $name
      puts [format "eco_clock_pins: %s stays on %s, %.1f um across a macro, %.1f ps at SS" $name \
        [$net getName] $was $slew]
      continue
    }
    lappend moves [list $iterm $net [lindex $best 1] [expr {[lindex $best 0] / double($dbu)}] $was $slew]
  }
}
if {[llength $stranded] > 0} {
  error "eco_clock_pins: [llength $stranded] registers over the slew have no leaf on their side within $::env(MRE_ECO_PIN_DISTANCE) um"
}


# LATE GATE LEAVES
# A leaf buffer of the gate copies' tree ("gate leaf", one that drives clock-gate copies and no
# register) whose registers, behind its gates and their leaf buffers, come more than
# MRE_ECO_PIN_LATE ps after the mean of all clock sinks at SS is fed from an earlier net of the
# tree. In run final9 the scaler's gate copies at the die's west edge hung on two such leaves over a
# long branch of the register tree, and their registers came 49 ps after the mean and 91 ps after
# the earliest sink, against the specification's 80 ps of skew (runs/final9.rst).
# Candidate feeds are the buffer-driven nets of the tree above the leaves (not behind a gate), within
# MRE_ECO_PIN_LATE_REACH um of the leaf, whose driver's output comes at least 10 ps before the
# leaf's input. Each is tried on its own: the leaf's input is moved, the wires of the whole block
# are estimated from placement, with the tree above the leaves on M6 as the tree stage estimates it,
# and the shift of the leaf's latest register against the same estimate without the move is added
# to its extracted arrival. The move taken brings that prediction nearest to MRE_ECO_PIN_LATE_AIM ps
# before the latest sink outside the late leaves, if it gains 2 ps or more. Its wires are routed
# below with the register moves.
proc mre_is_gate_cell {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc mre_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc mre_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}
# Register clock pins below a net, through buffers and gates.
proc mre_registers_below {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[mre_repeater $inst] || [mre_is_gate_cell $inst]} {
        set output [mre_output_net $inst]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } elseif {[mre_register_clock $iterm] || [[$inst getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc mre_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc mre_late_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[mre_sta_pin $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "eco_clock_pins: no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {[sta::time_sta_ui [$path arrival]]}]
}
proc mre_latest {iterms} {
  set latest -Inf
  foreach iterm $iterms {
    set latest [expr {max($latest, [mre_late_arrival $iterm])}]
  }
  return $latest
}
proc mre_estimate {} {
  estimate_parasitics -placement
  sta::find_timing 1
}

# The tree's nets above the gates, the gate leaves among their loads.
set tree_nets {}
set gate_leaves {}
set todo [list $root]
while {[llength $todo] > 0} {
  set todo [lassign $todo net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![mre_repeater $inst]} continue
    set output [mre_output_net $inst]
    if {$output eq "NULL"} continue
    set drives_gate 0
    set drives_register 0
    foreach load [$output getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      incr drives_gate [mre_is_gate_cell [$load getInst]]
      incr drives_register [expr {[mre_register_clock $load] || [[[$load getInst] getMaster] isBlock]}]
    }
    if {$drives_gate > 0 && $drives_register == 0} {
      lappend gate_leaves $inst
    } else {
      lappend todo $output
    }
  }
}
set all_sinks [mre_registers_below $root]
sta::find_timing 1
set sum 0.0
foreach iterm $all_sinks {
  set sum [expr {$sum + [mre_late_arrival $iterm]}]
}
set sink_mean [expr {$sum / [llength $all_sinks]}]
set late_leaves {}
set late_pins [dict create]
foreach leaf $gate_leaves {
  set pins [mre_registers_below [mre_output_net $leaf]]
  if {[llength $pins] == 0} continue
  set latest [mre_latest $pins]
  if {$latest > $sink_mean + $::env(MRE_ECO_PIN_LATE)} {
    lappend late_leaves [list $leaf $pins $latest]
    foreach pin $pins {
      dict set late_pins $pin 1
    }
  }
}
set others_latest -Inf
foreach iterm $all_sinks {
  if {![dict exists $late_pins $iterm]} {
    set others_latest [expr {max($others_latest, [mre_late_arrival $iterm])}]
  }
}
puts [format "eco_clock_pins: %d sinks, mean %.1f ps at SS, %d gate leaves, %d later than %.1f ps, latest other sink %.1f ps" \
  [llength $all_sinks] $sink_mean [llength $gate_leaves] [llength $late_leaves] \
  [expr {$sink_mean + $::env(MRE_ECO_PIN_LATE)}] $others_latest]

set feed_moves {}
if {[llength $late_leaves] > 0} {
  set reach [expr {$::env(MRE_ECO_PIN_LATE_REACH) * $dbu}]
  set extracted [dict create]
  foreach entry $late_leaves {
    lassign $entry leaf pins latest
    set input [mre_clock_input $leaf]
    lassign [mre_center $input] x y
    set candidates {}
    foreach net $tree_nets {
      if {$net eq [$input getNet] || $net eq $root} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [mre_center $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $reach} continue
      if {[mre_late_arrival $driver] > [mre_late_arrival $input] - 10} continue
      lappend candidates [list $distance $net]
    }
    dict set extracted [$leaf getName] [list $latest [lsort -integer -index 0 $candidates]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  mre_estimate
  foreach entry $late_leaves {
    lassign $entry leaf pins latest
    set input [mre_clock_input $leaf]
    set old_net [$input getNet]
    set base [mre_latest $pins]
    lassign [dict get $extracted [$leaf getName]] latest candidates
    set aim [expr {$others_latest - $::env(MRE_ECO_PIN_LATE_AIM)}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate distance net
      $input disconnect
      $input connect $net
      mre_estimate
      set shift [expr {[mre_latest $pins] - $base}]
      $input disconnect
      $input connect $old_net
      set predicted [expr {$latest + $shift}]
      puts [format "eco_clock_pins: %s from %s (%.1f um) would move its registers %+.1f ps, to %.1f ps" \
        [$leaf getName] [$net getName] [expr {$distance / double($dbu)}] $shift $predicted]
      if {$best eq "" || abs($predicted - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $predicted $shift $net]
      }
    }
    mre_estimate
    if {$best eq "" || [lindex $best 1] > -2} {
      puts [format "eco_clock_pins: %s keeps its feed, registers at %.1f ps" [$leaf getName] $latest]
      continue
    }
    lassign $best predicted shift net
    lappend feed_moves [list $input $old_net $net $latest $predicted]
  }
}

set table [open $::env(RESULTS_DIR)/6_0_pins.tsv w]
if {[llength $moves] == 0 && [llength $feed_moves] == 0} {
  close $table
  puts "eco_clock_pins: no register needs another leaf and no gate leaf another feed"
  file copy -force $::env(RESULTS_DIR)/6_0_start.spef $::env(RESULTS_DIR)/6_0_pins.spef
  write_db $::env(RESULTS_DIR)/6_0_pins.odb
  exit
}

# Global route follows the pins through its callbacks in incremental mode, and at its end takes
# the wires off the nets that lost or gained a pin and routes them again.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M6-M7
global_route -start_incremental
set touched [dict create]
foreach move $moves {
  lassign $move iterm from to distance was slew
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $name [$from getName] [$to getName] $distance $slew]
  puts [format "eco_clock_pins: %s from %s, %.1f um, was %.1f um across a macro on %s with %.1f ps at SS" \
    $name [$to getName] $distance $was [$from getName] $slew]
}
foreach move $feed_moves {
  lassign $move iterm from to latest predicted
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts $table [format "%s\t%s\t%s\tlate\t%.1f\t%.1f" $name [$from getName] [$to getName] $latest $predicted]
  puts [format "eco_clock_pins: %s from %s, was on %s, registers from %.1f ps to about %.1f ps at SS" \
    $name [$to getName] [$from getName] $latest $predicted]
}
close $table
global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    puts "eco_clock_pins: $name kept its wires through global route, taken off"
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_clock_pins: [llength $moves] register pins and [llength $feed_moves] gate leaves moved, [dict size $touched] nets routed again"

set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_pins_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $flag $::env($variable)
  }
}
detailed_route {*}$arguments

# The routed result must have no violation and no net without wires.
set report [open $::env(REPORTS_DIR)/6_0_pins_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco_clock_pins: $violations routing violations ($::env(REPORTS_DIR)/6_0_pins_drc.rpt)"
}
# A leaf that lost its last register keeps its buffer, which then drives nothing.
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {[$iterm getIoType] eq "INPUT"}]
  }
  if {$loads == 0} {
    puts "eco_clock_pins: $name has no load left"
  } elseif {[$net getWire] eq "NULL"} {
    error "eco_clock_pins: $name has no wires after detailed route"
  }
}
if {![design_is_routed]} {
  error "eco_clock_pins: the design has unrouted nets"
}

# The database is written before the extraction, as the final report does, because the extraction
# orders every net's wires into one path. Written after it, the DEF gave those paths' short end
# pieces without their extension, and the GDS lost 21 wire pieces and broke V1.M2.EN.2 at 27,453
# vias (run final8's first sign-off).
write_db $::env(RESULTS_DIR)/6_0_pins.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_pins.spef
file delete $::env(DESIGN_NAME).totCap
