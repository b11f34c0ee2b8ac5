# Distribution of scan_en, built once the clock-gate copies exist (clock_gates.tcl).
#
# scan_en reaches every scan flop's SE pin and every clock-gate copy's SE pin, about 20,500 pins.
# The resizer's buffering of that net after placement gave 785 buffers in up to 11 levels, nets of
# up to 125 um and 110 loads, and 9 gate pins over the slew limit at FF once routed (runs/base.rst).
# Here the buffers behind the port's input buffer are removed and a tree is built by region: the
# pins are halved across the longer side of their box until each group has at most
# MRE_ENABLE_LEAF_LOADS pins within MRE_ENABLE_LEAF_SPAN um half-perimeter, and each group gets a
# leaf buffer at its centroid. The leaf buffers are grouped the same way, MRE_ENABLE_FANOUT to a
# driver within MRE_ENABLE_SPAN um, level by level up to one root, which the port's buffer drives.
# The buffers stand at centroids and are legalized with the clock tree's buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mre_enable_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The port's net and, behind an input buffer on it, the net that the buffer drives.
set port_net [[$block findBTerm scan_en] getNet]
set top_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1 && [mre_enable_is_buffer [[lindex $port_loads 0] getInst]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set top_net [[$port_buffer getFirstOutput] getNet]
}

# THE PRESENT NETWORK
# Every buffer below top_net, and every other pin, which is a load of the new tree.
set old_buffers {}
set loads {}
set queue [list $top_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[mre_enable_is_buffer $inst]} {
      lappend old_buffers $inst
      lappend queue [[$inst getFirstOutput] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
if {[llength $loads] == 0} {
  error "scan_enable: scan_en reaches no pin"
}

# The old buffers are removed by the resizer, which joins their nets, so the loads are found again
# on top_net's side afterwards.
if {[llength $old_buffers] > 0} {
  set names {}
  foreach inst $old_buffers {
    lappend names [$inst getName]
  }
  remove_buffers {*}$names
}
set top_net [expr {[info exists port_buffer] ? [[$port_buffer getFirstOutput] getNet] : [[$block findBTerm scan_en] getNet]}]
set loads {}
foreach iterm [$top_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    if {[mre_enable_is_buffer [$iterm getInst]]} {
      error "scan_enable: buffer [[$iterm getInst] getName] is left on scan_en"
    }
    lappend loads $iterm
  }
}

# Groups of at most limit points {item x y} within span_limit um half-perimeter, halved across the
# longer side of their box.
proc mre_enable_groups {points limit span_limit} {
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach point $points {
    lassign $point item x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
  if {[llength $points] <= 1 || ([llength $points] <= $limit && $span <= $span_limit)} {
    return [list $points]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {max(2, int(ceil([llength $points] / double($limit))))}]
  set first [expr {int(ceil($groups / 2.0)) * [llength $points] / $groups}]
  return [concat \
    [mre_enable_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span_limit] \
    [mre_enable_groups [lrange $sorted $first end] $limit $span_limit]]
}

# One buffer of the given master for each group, at the group's centroid, driving the group's
# items (pins or buffers). Returns the buffers as points.
proc mre_enable_level {groups master_name level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_enable: no master $master_name"
  }
  set drivers {}
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    set name scan_en_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set item [lindex $point 0]
      set pin [expr {$level eq "leaf" ? $item : [$item findITerm A]}]
      $pin disconnect
      $pin connect $net
    }
    lappend drivers [list $buffer $x $y]
    incr index
  }
  return $drivers
}

# NEW TREE
set points {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend points [list $iterm $x $y]
}
set groups [mre_enable_groups $points $::env(MRE_ENABLE_LEAF_LOADS) $::env(MRE_ENABLE_LEAF_SPAN)]
set drivers [mre_enable_level $groups $::env(MRE_ENABLE_LEAF_BUFFER) leaf]
set counts [list [llength $drivers]]
set level 1
while {[llength $drivers] > 1} {
  set span [expr {$::env(MRE_ENABLE_SPAN) * $level}]
  set groups [mre_enable_groups $drivers $::env(MRE_ENABLE_FANOUT) $span]
  set drivers [mre_enable_level $groups $::env(MRE_ENABLE_BUFFER) $level]
  lappend counts [llength $drivers]
  incr level
}
[[lindex $drivers 0 0] findITerm A] connect $top_net
puts "scan_enable: [llength $old_buffers] buffers removed, [llength $loads] pins, buffers by level from the leaves: [join $counts {, }]"
