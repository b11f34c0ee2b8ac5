# ECO ON THE ROUTED DATABASE
#
# The flow repairs slew, capacitance and timing last at global route, with estimated wires. Once
# routed and extracted, a few nets break the slew limit and a few endpoints miss by picoseconds
# (runs/base.rst). This stage repairs them on the finished database of a flow variant, in a variant
# of its own (make eco):
#
#   6_0_start.odb, .sdc, .spef   the variant's 6_final.odb, 6_final.sdc and 6_final.spef
#   6_1_fill.odb, .sdc           the repaired, rerouted and filled database for the final report
#
# Only new and resized cells move: the other cells keep their places, and the router keeps every
# wire but those of the nets whose pins changed or that reach a changed or moved cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# PARASITICS
# The base's own extraction, made in its final report from the same wires. Extracting here would
# drop the router's patches from the database that is written.
read_spef $::env(RESULTS_DIR)/6_0_start.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

remove_fillers

# Each cell's master and place, and each signal net's pins, before the repair.
proc mre_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins [$net getName] [mre_net_pins $net]
  }
}

global_route -start_incremental

# ELECTRICAL REPAIR
# The flow's SDC holds scan_mode at 0, which hides the slew of the nets that it drives from the
# resizer; the case analysis is lifted for this repair alone.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(MRE_ECO_SLEW_MARGIN) -cap_margin $::env(MRE_ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# TIMING REPAIR
# Buffers are added and cells resized, but no buffer is removed and no pins are swapped, so that
# every net whose pins change is one that a changed cell sits on.
repair_timing -setup -setup_margin $::env(MRE_ECO_SETUP_MARGIN) -skip_last_gasp \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(MRE_ECO_HOLD_MARGIN)

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new or resized cell that abuts an unchanged one can take the access points of the neighbour's
# pins (DRT-1231 on a flop's SE pin beside a new hold buffer), so changed cells keep a site free on
# each side.
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A signal net whose pins changed, or that reaches a cell that moved or changed master, loses its
# wires.
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [mre_net_pins $net]} {
    dict set rerouted $name $net
  }
}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
proc mre_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
mre_destroy_wires [dict values $rerouted]
puts "eco: $changed new or resized cells, $touched cells new, resized or moved, [dict size $rerouted] nets to route again"

global_route -end_incremental

# DETAILED ROUTE
# Where the router still finds a pin without an access point (DRT-1231), that pin's cell loses the
# wires of all its nets and the route is run again, a few times at most.
set attempts 4
for {set attempt 1} {1} {incr attempt} {
  set log $::env(REPORTS_DIR)/6_eco_route_$attempt.log
  set failed [catch {tee -file $log {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1}} message]
  if {!$failed} break
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == $attempts} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set nets {}
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    puts "eco: attempt $attempt, $pin has no access point, [llength $nets] nets lose their wires"
  }
  mre_destroy_wires $nets
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
