# Clock gates as leaf drivers of the clock tree.
#
# The RTL has one clock gate for each enable, and some drive many registers over a wide area
# (u_scaler.u_pipe_gate: 2,816 flops across 192 x 135 um). Behind such a gate the tree builder
# builds a tree of its own that it balances only coarsely with the rest (runs/cts1.rst: 212 ps of
# skew). Each gate is therefore copied by placement: its registers are split in halves across the
# longer side of their bounding box until each group has at most MRE_GATE_SINKS registers within a
# box of at most MRE_GATE_SPAN um half-perimeter, and each group gets its own copy of the gate at its
# centroid, with the same clock, enable and test enable. Every gate, copied or not, takes the master MRE_GATE_CELL,
# and drives its registers directly, as a leaf buffer of the tree does.
# The function is unchanged: each copy computes the same gated clock from the same inputs.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(MRE_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "clock_gates: no master $::env(MRE_GATE_CELL)"
}
set gate_limit $::env(MRE_GATE_SINKS)
set span_limit $::env(MRE_GATE_SPAN)

# Groups of at most gate_limit loads within a bounding box of at most span_limit um half-perimeter,
# by halving across the longer side of the bounding box.
proc mre_split_loads {loads limit span_limit} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set points {}
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list $load $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
  if {[llength $loads] <= $limit && $span <= $span_limit} {
    return [list $loads]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set sorted {}
  foreach point [lsort -real -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  # The halves are sized so that both split into full groups where the count allows.
  set groups [expr {max(2, int(ceil([llength $loads] / double($limit))))}]
  set first [expr {int(ceil($groups / 2.0)) * [llength $loads] / $groups}]
  return [concat \
    [mre_split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit $span_limit] \
    [mre_split_loads [lrange $sorted $first end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set largest 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "clock_gates: [$gate getName] drives nothing"
  }
  $gate swapMaster $gate_master
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set groups [mre_split_loads $loads $gate_limit $span_limit]
  set index 0
  foreach group $groups {
    set largest [expr {max($largest, [llength $group])}]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $group]) - [$gate_master getWidth] / 2}]
    set y [expr {round($sum_y / [llength $group]) - [$gate_master getHeight] / 2}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
global_connect

# scan_en gets a tree of its own over the scan flops and the copies.
source $::env(MRE_FLOW)/scan_enable.tcl

# Each copy adds a load to its gate's enable, spread over the gate's registers, so those nets are
# buffered again.
estimate_parasitics -placement
repair_design_helper
puts "clock_gates: [llength $gates] gates, $copies copies, at most $largest registers a gate"
