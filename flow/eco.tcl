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
# Only new, resized and moved cells move: the other cells keep their places, and the router keeps
# every wire but those of the nets whose pins changed and of the cells on or beside a changed cell.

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
detailed_placement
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
# A cell beside a changed one can lose the router's access to its pins (DRT-1231 on a flop's SE pin
# next to a new buffer): the nets of cells within 1 um of a changed cell are routed again too.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set bins [dict create]
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend bins "$x,[expr {[$box yMin] / $bin}]" $inst
  }
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend touched $inst
  }
}
set margin $dbu
set neighbours [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin - 1}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins "$x,$y"]} continue
      foreach other [dict get $bins "$x,$y"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
            && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new or resized cells, [llength $touched] cells new, resized or moved, [dict size $neighbours] cells on or beside them, [dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
