# Late leaves of the tree, fed again from an earlier net nearby. Sourced by cts_balance.tcl.
#
# The tree builder's branches to the die's far corners carry extra buffers on their long wires, so a
# few leaves there come 60 to 80 ps after the mean (the west port registers of col_ among them,
# clean2 in runs/final1.rst). A leaf driver, a leaf buffer or a clock-gate copy, whose registers
# come more than MRE_RETAP_LATE ps after the mean of all registers takes its clock from another
# driver's input net of the same kind within MRE_RETAP_REACH um, the one whose arrival, with
# MRE_RETAP_WIRE ps for each um between the drivers, brings the leaf nearest to the mean, judged at
# the registers. A move that leaves the leaf later than before is undone, and up to three passes
# are made.

proc mre_leaf_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [mre_tree_nets [$block findNet clk_root]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[mre_is_gate $inst]} {
        lappend drivers [list $inst $iterm [[$inst findITerm GCLK] getNet]]
      } elseif {[mre_is_buffer $inst]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && [llength [mre_register_pins $output]] > 0} {
          lappend drivers [list $inst $iterm $output]
        }
      }
    }
  }
  return $drivers
}

proc mre_register_arrivals {net} {
  set values {}
  foreach pin [mre_register_pins $net] {
    lappend values [mre_arrival $pin]
  }
  return $values
}

# Arrivals are read at the registers, since the tree's own pins carry none: each feed is judged by
# the mean arrival at the registers of the leaves that it drives.
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::find_timing 1
  set all {}
  set drivers [mre_leaf_drivers]
  set feed_values [dict create]
  foreach driver $drivers {
    lassign $driver inst input output
    set values [mre_register_arrivals $output]
    lappend all {*}$values
    set kind [expr {[mre_is_gate $inst] ? "gate" : "buffer"}]
    dict lappend feed_values $kind,[[$input getNet] getName] {*}$values
  }
  set mean [mre_mean $all]
  set late_limit [expr {$mean + $::env(MRE_RETAP_LATE)}]
  set reach [expr {$::env(MRE_RETAP_REACH) * $dbu}]
  set feeds [dict create buffer {} gate {}]
  dict for {key values} $feed_values {
    lassign [split $key ,] kind name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "cts_retap: feed $name has no driver"
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict lappend feeds $kind [list $net [mre_mean $values] $x $y]
  }

  set moves {}
  foreach driver $drivers {
    lassign $driver inst input output
    set values [mre_register_arrivals $output]
    if {[llength $values] == 0 || [tcl::mathfunc::max {*}$values] <= $late_limit} continue
    set latest [tcl::mathfunc::max {*}$values]
    set own [mre_mean $values]
    set kind [expr {[mre_is_gate $inst] ? "gate" : "buffer"}]
    lassign [$inst getLocation] x y
    set best ""
    foreach feed [dict get $feeds $kind] {
      lassign $feed net feed_mean feed_x feed_y
      if {$net eq [$input getNet] || $feed_mean > $own - 5} continue
      if {abs($feed_x - $x) + abs($feed_y - $y) > $reach} continue
      set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
      set error [expr {abs($feed_mean + $::env(MRE_RETAP_WIRE) * $distance - $mean)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net]
      }
    }
    if {$best eq ""} continue
    lappend moves [list $inst $input [$input getNet] $output $latest]
    $input disconnect
    $input connect [lindex $best 1]
  }
  estimate_parasitics -placement
  sta::find_timing 1
  set kept 0
  foreach move $moves {
    lassign $move inst input old_net output latest
    if {[tcl::mathfunc::max {*}[mre_register_arrivals $output]] >= $latest} {
      $input disconnect
      $input connect $old_net
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  puts [format "cts_retap: pass %d, mean %.1f ps, %d leaves later than %.1f ps moved, %d kept" $pass $mean \
    [llength $moves] $late_limit $kept]
  if {$kept == 0} break
}
