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
}

# SRAM CLOCK PINS
# Each SRAM hangs on the nearest leaf net of the register tree, so that it is clocked with the flops
# around it.
set leaves [mre_leaf_nets [$block findNet clk_root]]
puts "cts_balance: [llength $leaves] leaf nets under clk_root"
foreach name $::mre_sram_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $clock_pin connect [lindex $best 1]
  puts [format "cts_balance: %s/clk on %s, %.1f um from its driver" $name [[lindex $best 1] getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Each clock gate stands one stage below a leaf buffer of the tree, so its registers come later by
# the gate's delay; the gates' size and load (clock_gates.tcl) keep that within the skew limit.
mre_report_arrivals "after the tree"
