# ECO ON THE ROUTED DATABASE
#
# The flow repairs timing last at global route, with estimated wires. Once routed and extracted, a
# few endpoints can still miss by picoseconds (runs/base.rst). This stage mends them on the finished
# database of a flow variant, in a variant of its own (make eco), by changing cells' threshold
# voltage only:
#
#   6_0_pins.odb, .spef          the variant's 6_final.odb after eco_clock_pins.tcl, and its extraction
#   6_1_fill.odb, .sdc           the mended database for the final report and the GDS
#
# Every Vt flavour of an ASAP7 cell has the same outline and pins, so no cell moves and no wire
# changes. A repair that adds or resizes cells needs a detailed route of the whole block here:
# such an ECO stopped with DRT-1231 on pins of nets it had not touched, and its second attempt
# reached 40 GB and was stopped by the kernel (runs/eco1.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_pins.odb
set block [ord::get_db_block]
# The resizer sizes its moves by the platform's wire model, as in the flow's own stages.
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CONSTRAINTS
# The extraction of the same wires, which this stage keeps, made as the final report makes it.
# Each corner reads it under its own name: read once for both, the fast corner's hold read about
# 6 ps better than sign-off's (runs/final2.rst).
# The constraints are read afresh on the extracted clock tree, so that the port budgets count from
# the mean arrival of these wires and not from the one fixed at the tree stage, which sat 5.9 ps
# after sign-off's at FF in run final3. The port loads come after the parasitics, so these are read
# again.
proc mre_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_pins.spef
  }
}
mre_read_parasitics
set ::clock_tree_built 1
if {[namespace exists ::clock_arrival]} {
  array unset ::clock_arrival::chosen
}
source $::env(MRE_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
mre_read_parasitics
source $::env(MRE_FLOW)/port_reference.tcl
dict for {clock offset} [mre_report_reference extracted] {
  set tolerance [dict get $::env(MRE_REFERENCE_TOLERANCE) $clock]
  if {$offset > $tolerance} {
    error [format "eco: the reference register of %s is %.2f ps off its mean, over %s ps" $clock $offset $tolerance]
  }
}
report_worst_slack -max
report_worst_slack -min

# The global router follows every master change through its callbacks, and crashes in them unless
# it is in incremental mode. Its end, however, takes the detailed wires off every net of a changed
# cell (18 open nets in runs/final2.rst), so this session never ends it and writes no database:
# it writes the list of swaps, which flow/eco_apply.tcl applies to the routed database in a
# session without the global router.
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SLEW
# A driver whose load pins are over a Liberty slew limit at either corner moves one Vt faster, and
# the hold repair below leaves it alone. In run final4 a BUFx10 with 64 loads (net19784) was 1.5 ps
# over 320 ps at FF after routing.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set db [ord::get_db]
proc mre_slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set fast_drivers {}
set violators [mre_slew_violators]
foreach name $violators {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  if {[$inst getName] in $fast_drivers} continue
  set master [[$inst getMaster] getName]
  set faster_master [string map $faster $master]
  if {$faster_master eq $master || [string match ICG* $master]} continue
  $inst swapMaster [$db findMaster $faster_master]
  lappend fast_drivers [$inst getName]
}
puts "eco: [llength $violators] pins over a slew limit, [llength $fast_drivers] drivers faster, [llength [mre_slew_violators]] pins over after"

# PORT REGISTERS
# A register on a port path whose clock arrives more than MRE_ECO_PORT_SKEW ps from the mean at a
# corner has its leaf buffer moved one Vt step, slower for an early register and faster for a late
# one, while the step brings it nearer the mean and leaves every port register on that leaf within
# the limit. A Vt step keeps the buffer's outline and wires. In run final9 the register
# u_decide.ev_pu_done came 51.7 ps before the mean at SS, against the specification's 44.45 ps.
proc mre_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_.*)$} [get_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$pin ne ""} {
      dict set found [get_full_name $cell] [list $pin [sta::sta_to_db_inst $cell]]
    }
  }
  return $found
}
proc mre_offsets {pin corners} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    return {}
  }
  set offsets {}
  dict for {corner seconds} [dict get $arrivals clk] {
    lappend offsets [expr {[sta::time_sta_ui $seconds] - [dict get $corners $corner]}]
  }
  return $offsets
}
proc mre_worst_offset {pins corners} {
  set worst 0.0
  foreach pin $pins {
    foreach offset [mre_offsets $pin $corners] {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}
set port_limit $::env(MRE_ECO_PORT_SKEW)
set means [dict create]
foreach corner $::env(CORNERS) {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set port_registers [mre_port_registers]
set port_insts [dict create]
dict for {name entry} $port_registers {
  dict set port_insts [[lindex $entry 1] getName] [lindex $entry 0]
}
set port_moves 0
dict for {name entry} $port_registers {
  lassign $entry pin inst
  set worst [mre_worst_offset [list $pin] $means]
  if {abs($worst) <= $port_limit} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf [[$clock_net getFirstOutput] getInst]
  set steps [expr {$worst < 0 ? {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} : {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}}]
  set neighbours {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [dict exists $port_insts [[$iterm getInst] getName]]} {
      lappend neighbours [dict get $port_insts [[$iterm getInst] getName]]
    }
  }
  while {abs($worst) > $port_limit} {
    set master [[$leaf getMaster] getName]
    set next [string map $steps $master]
    if {$next eq $master || ![string match BUF* $master]} {
      puts "eco: port register $name, leaf [$leaf getName] ($master) has no step"
      break
    }
    $leaf swapMaster [$db findMaster $next]
    set after [mre_worst_offset [list $pin] $means]
    set others [mre_worst_offset $neighbours $means]
    if {abs($after) >= abs($worst) || abs($others) > max($port_limit, abs($after))} {
      puts [format "eco: port register %s, leaf %s to %s gives %+.1f ps, its leaf's others %+.1f ps, undone" \
        $name [$leaf getName] $next $after $others]
      $leaf swapMaster [$db findMaster $master]
      break
    }
    puts [format "eco: port register %s %+.1f ps off the mean, leaf %s from %s to %s, now %+.1f ps" \
      $name $worst [$leaf getName] $master $next $after]
    set worst $after
    incr port_moves
  }
  if {abs($worst) > $port_limit} {
    puts [format "eco: port register %s stays %+.1f ps off the mean" $name $worst]
  }
}
puts "eco: [dict size $port_registers] port registers, $port_moves leaf buffer steps"

# CLOCK SKEW
# While the clock sinks of clk (registers and SRAMs) spread over more than MRE_ECO_CLOCK_SKEW ps at
# SS, the leaf buffer of the earliest sink moves one Vt step slower, or, where it has no slower
# step, the buffer that drives it. A step is kept where it narrows the spread by 0.5 ps or more and
# leaves every port register within MRE_ECO_PORT_SKEW ps of the mean at both corners; otherwise it
# is undone and the section ends. In run final9 the earliest sinks sat on two register leaves 10
# to 15 ps before the next, and four such steps on a copy of its database took them 10 ps later
# (runs/final9.rst).
proc mre_sink_spread {sinks} {
  sta::find_timing 1
  set earliest ""
  set latest -Inf
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$latest - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $earliest 0] $latest]
}
proc mre_port_worst {port_registers} {
  set means [dict create]
  foreach corner $::env(CORNERS) {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set pins {}
  dict for {name entry} $port_registers {
    lappend pins [lindex $entry 0]
  }
  return [mre_worst_offset $pins $means]
}
set sinks [all_registers -clock [get_clocks clk] -clock_pins]
lassign [mre_sink_spread $sinks] spread early_pin earliest latest
puts [format "eco: clock sinks %.1f to %.1f ps at SS, spread %.1f ps" $earliest $latest $spread]
set skew_steps 0
while {$spread > $::env(MRE_ECO_CLOCK_SKEW) && $skew_steps < 20} {
  set leaf [[[sta::sta_to_db_pin $early_pin] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    puts "eco: earliest sink [get_full_name $early_pin] has no driver"
    break
  }
  set cell [$leaf getInst]
  set master [[$cell getMaster] getName]
  set next [string map $slower $master]
  if {$next eq $master && [string match BUF* $master]} {
    # The leaf has no slower step: its driver takes one.
    set input [$cell findITerm A]
    set cell [[[$input getNet] getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    set next [string map $slower $master]
  }
  if {$next eq $master || ![string match BUF* $master]} {
    puts "eco: earliest sink [get_full_name $early_pin], [$cell getName] ($master) has no slower step"
    break
  }
  $cell swapMaster [$db findMaster $next]
  lassign [mre_sink_spread $sinks] new_spread new_pin new_earliest new_latest
  set port_worst [mre_port_worst $port_registers]
  if {$new_spread > $spread - 0.5 || abs($port_worst) > $port_limit} {
    puts [format "eco: %s to %s gives a spread of %.1f ps, port registers %+.1f ps, undone" \
      [$cell getName] $next $new_spread $port_worst]
    $cell swapMaster [$db findMaster $master]
    break
  }
  puts [format "eco: earliest sink %s at %.1f ps, %s from %s to %s, spread %.1f to %.1f ps" \
    [get_full_name $early_pin] $earliest [$cell getName] $master $next $spread $new_spread]
  lassign [list $new_spread $new_pin $new_earliest $new_latest] spread early_pin earliest latest
  incr skew_steps
}
puts [format "eco: %d clock buffer steps, clock sinks %.1f to %.1f ps at SS, spread %.1f ps" \
  $skew_steps $earliest $latest $spread]

# SETUP
# Cells on failing paths move to a faster Vt. The Vt move can also take another size (NAND2x1 to
# NAND2x2 in run final5), so a resized cell takes the SLVT flavour of its own size, is held, and the
# repair runs again on the other cells of its paths, for up to three rounds.
set_dont_use $::env(DONT_USE_CELLS)
set held {}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(MRE_ECO_SETUP_MARGIN) -verbose
  set resized 0
  foreach inst [$block getInsts] {
    set old [$db findMaster [dict get $before [$inst getName]]]
    set new [$inst getMaster]
    if {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} continue
    regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] _ASAP7_75t_SL fastest
    $inst swapMaster [$db findMaster $fastest]
    set_dont_touch [get_cells [$inst getName]]
    lappend held [$inst getName]
    incr resized
    puts "eco: round $round, [$inst getName] resized to [$new getName], takes $fastest"
  }
  report_worst_slack -max
  if {$resized == 0} break
}
foreach name $held {
  unset_dont_touch [get_cells $name]
}

# HOLD
# Each cell of a path that misses hold, outside the clock network, moves one Vt slower (SLVT to LVT,
# LVT to RVT) where the setup slack through it keeps MRE_ECO_SETUP_GUARD ps; a swap that takes the
# setup slack below the margin is undone. Rounds repeat while a swap was kept. The launching
# register counts among the cells: on a path of a register and one RVT inverter its clock-to-output
# is the only delay left to lengthen (run final4, -1.34 ps at FF), and its clock pin's load differs
# by 0.015 fF between flavours.
proc mre_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(MRE_ECO_HOLD_MARGIN)]
  # The paths are read out before any swap, which would leave them stale.
  set candidates {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend candidates [get_full_name $pin]
    }
  }
  set kept 0
  foreach name [lsort -unique $candidates] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [$inst isBlock] || [$inst getName] in $fast_drivers} continue
    set slower_master [string map $slower $master]
    if {$slower_master eq $master || [get_property $pin slack_max] < $::env(MRE_ECO_SETUP_GUARD)} continue
    set worst [mre_worst_setup]
    $inst swapMaster [$db findMaster $slower_master]
    if {[mre_worst_setup] < min($::env(MRE_ECO_SETUP_MARGIN), $worst)} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    incr kept
  }
  puts "eco: hold round $round, [llength $ends] endpoints within the margin, $kept cells slower"
  if {$kept == 0} break
}

# CAPTURING REGISTERS
# An endpoint still within the margin may take a slower Vt on its capturing register, whose hold
# requirement is up to 3 ps lower in RVT than in LVT at the FF corner's slews. The swap is kept
# only where the register's worst hold slack over its data and scan inputs rises and the worst setup
# keeps the margin. The last endpoint of run final4 (scan_in[10] through one RVT buffer to
# u_field.ctu_q[7]/SI, +2.2 ps) had no other cell to slow.
proc mre_register_hold {inst} {
  set slack Inf
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set slack [expr {min($slack, [get_property [get_pins [$inst getName]/$pin] slack_min])}]
    }
  }
  return $slack
}
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(MRE_ECO_HOLD_MARGIN)]
set registers {}
foreach path_end $ends {
  set inst [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
  if {![string match SDF* [[$inst getMaster] getName]] || $inst in $registers} continue
  lappend registers $inst
}
set kept 0
foreach inst $registers {
  set master [[$inst getMaster] getName]
  set slower_master [string map $slower $master]
  if {$slower_master eq $master} continue
  set worst [mre_worst_setup]
  set hold [mre_register_hold $inst]
  $inst swapMaster [$db findMaster $slower_master]
  if {[mre_register_hold $inst] <= $hold || [mre_worst_setup] < min($::env(MRE_ECO_SETUP_MARGIN), $worst)} {
    $inst swapMaster [$db findMaster $master]
    continue
  }
  incr kept
}
puts "eco: [llength $registers] capturing registers within the hold margin, $kept slower"

# CHECK
# No cell may be added, removed or resized: a changed master keeps its outline.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new cell $name"
  }
  set old [$db findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed its outline ([$old getName] to [$new getName])"
  }
  if {[$old getName] ne [$new getName]} {
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: cells were removed"
}
puts "eco: $changed cells changed Vt"
report_worst_slack -max
report_worst_slack -min

# SWAPS
# One line a changed cell: instance, master before, master after.
set swaps [open $::env(RESULTS_DIR)/6_0_eco_swaps.tsv w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    puts $swaps "[$inst getName]\t$old\t$new"
  }
}
close $swaps
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
