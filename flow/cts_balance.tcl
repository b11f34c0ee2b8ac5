# After the tree: the SRAMs' clock pins go onto the register tree, and the arrivals at the registers
# are reported by kind. Sourced by cts_repair.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mre_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc mre_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Nets below a clock net, through buffers and inverters, that drive a register's clock pin.
proc mre_leaf_nets {top} {
  set leaves {}
  set queue [list $top]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[mre_is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![mre_is_gate $inst] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# Every net below a clock net through buffers and inverters, that net included.
proc mre_tree_nets {top} {
  set nets [list $top]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![mre_is_buffer [$iterm getInst]]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc mre_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? "" : [$path arrival] * 1e12}]
}

# Clock pins of the registers and SRAMs on a net, the gates' own pins aside.
proc mre_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![mre_is_gate [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mre_mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register arrivals below clk_root: ungated, behind gates and at the SRAMs.
proc mre_report_arrivals {label} {
  set block [ord::get_db_block]
  sta::find_timing 1
  set groups [dict create ungated {} gated {} sram {} gate_clock {} gate_delay {}]
  foreach net [mre_tree_nets [$block findNet clk_root]] {
    foreach iterm [mre_register_pins $net] {
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "ungated"}]
      dict lappend groups $kind [mre_arrival $iterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [mre_is_gate [$iterm getInst]]} {
        set values {}
        foreach pin [mre_register_pins [[[$iterm getInst] findITerm GCLK] getNet]] {
          lappend values [mre_arrival $pin]
        }
        dict lappend groups gated {*}$values
        set clock_arrival [mre_arrival $iterm]
        dict lappend groups gate_clock $clock_arrival
        dict lappend groups gate_delay [expr {[mre_mean $values] - $clock_arrival}]
      }
    }
  }
  set all {}
  foreach kind {ungated gated sram gate_clock gate_delay} {
    set values [dict get $groups $kind]
    if {$kind in {ungated gated sram}} {
      lappend all {*}$values
    }
    if {[llength $values] > 0} {
      puts [format "cts_balance: %s, %-10s %5d pins, %.1f to %.1f ps, mean %.1f" $label $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mre_mean $values]]
    }
  }
  puts [format "cts_balance: %s, all %d pins, insertion %.1f ps, skew %.1f ps" $label [llength $all] \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set ranges [dict create]
  foreach kind {ungated gated sram} {
    set values [dict get $groups $kind]
    if {[llength $values] > 0} {
      dict set ranges $kind [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $ranges
}

# The skew over ungated, gated and SRAM pins if the ungated registers and the SRAMs, which hang on
# their tree, came later by delay.
proc mre_spread_with_delay {ranges delay} {
  set low Inf
  set high -Inf
  dict for {kind range} $ranges {
    set shift [expr {$kind eq "gated" ? 0.0 : $delay}]
    set low [expr {min($low, [lindex $range 0] + $shift)}]
    set high [expr {max($high, [lindex $range 1] + $shift)}]
  }
  return [list $low $high]
}

proc mre_skew_with_delay {ranges delay} {
  lassign [mre_spread_with_delay $ranges $delay] low high
  return [expr {$high - $low}]
}

proc mre_insertion_with_delay {ranges delay} {
  return [lindex [mre_spread_with_delay $ranges $delay] 1]
}

# SRAM CLOCK PINS
# Each SRAM is clocked beside the nearest leaf of the register tree by a copy of that leaf's buffer,
# fed from the same net, so that it is clocked with the flops around it. Hung on the leaf itself,
# an SRAM's clock pin and wire took the leaf's other pins to 72 ps of slew at TT (runs/base.rst).
set leaves [mre_leaf_nets [$block findNet clk_root]]
puts "cts_balance: [llength $leaves] leaf nets under clk_root"
foreach name $::mre_sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set leaf_buffer [[[lindex $best 1] getFirstOutput] getInst]
  set master [$leaf_buffer getMaster]
  set copy [odb::dbInst_create $block $master ${name}_clock_buffer]
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$master getWidth] - $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $copy setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "cts_balance: %s/clk by a copy of %s, %.1f um from it" $name [$leaf_buffer getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATE LEAVES
source $::env(MRE_FLOW)/cts_retap.tcl
mre_report_arrivals "late leaves fed again"

# BALANCE
# The tree builder balances the gate copies' clock pins, as macro sinks, with the ungated registers,
# so the gated registers come later by the gate's delay (24 ps on average before routing). The
# ungated registers' tree, with the SRAMs on it, is delayed at its root by one buffer at a time
# while that narrows the whole spread by a picosecond or more without raising the latest arrival,
# judged with the last buffer's delay.
set ranges [mre_report_arrivals "after the tree"]
set regs_net [$block findNet clk_root_regs]
if {$regs_net eq "NULL"} {
  error "cts_balance: no net clk_root_regs, the register tree's root"
}
set step $::env(MRE_BALANCE_STEP)
set inserted 0
while {[mre_skew_with_delay $ranges $step] < [mre_skew_with_delay $ranges 0] - 1
       && [mre_insertion_with_delay $ranges $step] <= [mre_insertion_with_delay $ranges 0]
       && $inserted < 6} {
  set driver ""
  foreach iterm [$regs_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "cts_balance: clk_root_regs has no driver"
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $::env(MRE_BALANCE_BUFFER) -net [get_nets [$regs_net getName]] \
    -buffer_name clk_balance_${inserted}_buffer -net_name clk_balance_$inserted \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  # The new buffer is the root net's only load, and its output net takes the tree.
  foreach iterm [$regs_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
    }
  }
  incr inserted
  estimate_parasitics -placement
  set before [lindex [dict get $ranges ungated] 0]
  set ranges [mre_report_arrivals "balance buffer $inserted"]
  set step [expr {[lindex [dict get $ranges ungated] 0] - $before}]
}
