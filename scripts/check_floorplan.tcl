set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# INPUTS
# MRE_DB is the placed .odb or a .def and MRE_SYNTH_STAT the Yosys stat report.
foreach name {MRE_DB MRE_SYNTH_STAT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
set utilization_target 53

# FLOW SETTINGS
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $settings -> value] || $value ne $expected} {
    fail "setting: $name is not $expected"
  }
}

# DATABASE
if {[file extension $::env(MRE_DB)] eq ".odb"} {
  read_db $::env(MRE_DB)
} else {
  set platform /opt/orfs/flow/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_lef $platform/$sram.lef }
  read_def $::env(MRE_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# OUTLINE AND UTILIZATION
if {abs($core_width / $core_height - 1.6) > 0.02} {
  fail "outline: core $core_width x $core_height is not 1.6:1"
}
set stat [open $::env(MRE_SYNTH_STAT)]
regexp {Chip area for module '\\mre': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set expected_area [expr {$synth_area / ($utilization_target / 100.0)}]
set core_area [expr {$core_width * $core_height}]
if {abs($core_area / $expected_area - 1.0) > 0.03} {
  fail "outline: core of [format %.0f $core_area] um2 is not [format %.0f $expected_area] um2 ($synth_area um2 at $utilization_target%)"
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, placed utilization [format %.1f [expr {100 * $cell_area / $core_area}]]%"

# MACROS
# name pattern, master, orientation, pin edge
set plan {
  V0 *u_vec_ingest*u_strip0*u_ram fakeram_256x128 MY east
  V1 *u_vec_ingest*u_strip1*u_ram fakeram_256x128 R0 west
  L0 *u_luma*u_buf0*u_ram fakeram_256x128 MY east
  L1 *u_luma*u_buf1*u_ram fakeram_256x128 MY east
  REF *u_ref*u_buf*u_ram fakeram7_64x256 R0 west
  CF *u_field*u_ctu*u_ram fakeram_256x64 R0 west
  AR *u_field*u_above*u_ram fakeram_256x128 R0 west
}
set macros {}
foreach {label pattern master orientation edge} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro: $label matches [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $label $inst
  if {[$inst getOrient] ne $orientation} {
    fail "macro: $label is [$inst getOrient], planned $orientation"
  }

  # The signal pins must lie on the planned edge of the placed macro: MY swaps the sides of the view.
  set box [$inst getBBox]
  set half_width [expr {[[$inst getMaster] getWidth] / 2}]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  set sides {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set left [expr {[$shape xMin] + [$shape xMax] < 2 * $half_width}]
        dict set sides [expr {$left != $flipped ? "west" : "east"}] 1
      }
    }
  }
  if {[dict keys $sides] ne [list $edge]} {
    fail "macro: $label has its pins on [dict keys $sides], planned $edge"
  }

  # Hold buffer rows: a partial blockage (soft once placed) of at least 14 um along the pin edge, and no macro there.
  set strip_low [expr {$edge eq "west" ? [$box xMin] - 14 * $dbu : [$box xMax]}]
  set strip_high [expr {$edge eq "west" ? [$box xMin] : [$box xMax] + 14 * $dbu}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set density [$blockage getMaxDensity]
    if {([$blockage isSoft] || ($density > 0 && $density <= 60)) &&
        [$area xMin] <= max($strip_low, [$core xMin]) && [$area xMax] >= min($strip_high, [$core xMax]) &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out: $label has no partial blockage along its $edge edge"
  }
  if {$strip_low < [$core xMin] || $strip_high > [$core xMax]} {
    fail "macro: $label faces its pins to the core edge"
  }
}

# CHANNELS
# Between macros and to the core edge: abutted or at least 14 um, so that every row keeps its taps.
# A vertical gap under one row height (0.27 um) or a horizontal one under one site (0.054 um) holds
# no row, so it counts as abutted; place_macro leaves such gaps when it snaps pins to tracks.
proc gap_ok {gap {axis x}} {
  set abutted [expr {$axis eq "y" ? 0.27 : 0.054}]
  return [expr {$gap < $abutted || $gap >= 13.99}]
}
dict for {label inst} $macros {
  set box [$inst getBBox]
  foreach {side gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
                           south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
    if {![gap_ok $gap [expr {$side in {south north} ? "y" : "x"}]]} {
      fail "channel: $label is [format %.2f $gap] um from the $side core edge"
    }
  }
  dict for {other second} $macros {
    if {$other <= $label} continue
    set far [$second getBBox]
    set x_gap [um [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]]
    set y_gap [um [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]]
    if {$x_gap < 0 && $y_gap < 0} {
      fail "channel: $label overlaps $other"
    } elseif {($y_gap < 0 && ![gap_ok $x_gap x]) || ($x_gap < 0 && ![gap_ok $y_gap y])} {
      fail "channel: $label and $other are [format %.2f [expr {max($x_gap, $y_gap)}]] um apart"
    }
  }
}
foreach label {V0 V1 L0 L1} {
  if {[dict exists $macros $label]} {
    set margin [um [expr {[$core yMax] - [[[dict get $macros $label] getBBox] yMax]}]]
    if {abs($margin - 15.0) > 0.3} {
      fail "macro: the top of $label is [format %.2f $margin] um below the north edge, planned 15"
    }
  }
}

# PINS
set die [$block getDieArea]
set above_top [expr {[dict exists $macros AR] ? [[[dict get $macros AR] getBBox] yMax] : [$die yMax]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          fail "pin: supply $name has a pin on [[$shape getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
  switch -glob -- $name {
    vec_* - luma_* - col_* { set planned west }
    ref_* { set planned north }
    dec_* - fld_* { set planned east }
    cfg_* - scan_* { set planned south }
    clk - rst_n { set planned corner }
    default { set planned none }
  }
  if {$planned eq "corner"} {
    if {[um [expr {$x - [$die xMin] + $y - [$die yMin]}]] > 20} {
      fail "pin: $name is not at the south-west corner"
    }
  } elseif {$side ne $planned} {
    fail "pin: $name is on the $side edge, planned $planned"
  } elseif {$planned eq "east" && $y < $above_top} {
    fail "pin: $name is beside AR"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "pin: $name is on [[$shape getTechLayer] getName], above M7"
      }
    }
  }
}

# SCAN CHAINS
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Sink pins of a net, through buffers and inverters.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The port that clocks a pin, back through clock gates, buffers and inverters.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [lindex [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}] 0]
    }
    set iterm $next
  }
  return ""
}

# Ports that a net reaches, through buffers and inverters.
proc ports_reached {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[ports_reached [$output getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
  if {[string match *rst_sync* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    fail "scan: reset synchronizer [$inst getName] is a scan flop"
  }
}
set lengths {}
for {set c 0} {$c < 16} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan: scan_in\[$c\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set chain {}
  set domains {}
  set ends ""
  while {[llength $chain] <= [dict size $scan_flops]} {
    set next [lmap iterm [sinks $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    if {[llength $next] == 0} {
      set ends [lsearch -all -inline [ports_reached $net] scan_out*]
      break
    }
    if {[llength $next] > 1} {
      fail "scan: chain $c forks after [llength $chain] flops"
      break
    }
    set flop [[lindex $next 0] getInst]
    lappend chain $flop
    dict incr scan_flops [$flop getName]
    dict set domains [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {$ends ne [list "scan_out\[$c\]"]} {
    fail "scan: chain $c ends at '$ends', not at scan_out\[$c\]"
  }
  set expected [expr {$c == 15 ? "cfg_clk" : "clk"}]
  if {[dict keys $domains] ne [list $expected]} {
    fail "scan: chain $c is clocked by [dict keys $domains], planned $expected"
  }
  if {[llength $chain] > 0} {
    foreach end [list [lindex $chain 0] [lindex $chain end]] {
      if {[string match *sync*stage* [$end getName]]} {
        fail "scan: chain $c ends on synchronizer stage [$end getName]"
      }
    }
  }
  lappend lengths [llength $chain]
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    fail "scan: $name is on $count chains"
  }
}
if {[llength $lengths] == 16} {
  set core_lengths [lrange $lengths 0 14]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "scan: the clk chains are unbalanced ($core_lengths)"
  }
  puts "scan: 16 chains of $lengths flops"
}

# scan_en must reach every SE pin, and the test enable of every clock gate.
set enables {}
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  foreach iterm [sinks [$scan_en getNet]] {
    dict set enables [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $enables [$inst getName]/SE]} {
      fail "scan: [$inst getName]/SE is not driven by scan_en"
    }
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
