# INPUTS
# MRE_DB and MRE_SPEF are the closed database and its extracted parasitics, MRE_MODE_SDCS the folder
# of each mode's SDC at each corner (func_ss.sdc and so on). The swapped database goes to
# MRE_LEAKAGE_DB, and the report to MRE_LEAKAGE_REPORT with the swap list beside it (.swaps.tsv).
# Only masters change, between twins of one footprint, so no cell moves and no wire changes.
foreach name {MRE_DB MRE_SPEF MRE_MODE_SDCS MRE_LEAKAGE_DB MRE_LEAKAGE_REPORT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "leakage: FAIL, $name is not set"
    exit 1
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Setup keeps 5 ps and hold 3 ps in hand, and an endpoint that starts below that must not lose more
# than the tolerance. RVT output slews are up to 35% longer at SS, so a driver is left alone unless
# its slew stays 10% under the limit after the swap.
set setup_margin [setting MRE_LEAKAGE_SETUP_MARGIN 5]
set hold_margin [setting MRE_LEAKAGE_HOLD_MARGIN 3]
set tolerance [setting MRE_LEAKAGE_TOLERANCE 0.05]
set slew_limit [setting MRE_LEAKAGE_SLEW_LIMIT 320]
set slew_growth 1.35
set slew_margin [setting MRE_LEAKAGE_SLEW_MARGIN 10]
set rvt_goal [setting MRE_LEAKAGE_RVT_GOAL 36]
set registers [setting MRE_LEAKAGE_REGISTERS 0]
set steps [setting MRE_LEAKAGE_STEPS {400 300 230 180 140 110 90 75 60 50 40 32 25 20 15 10}]
set repair_rounds 10
set repair_paths 20
set held_paths 50
set modes {func capture shift}

# LIBRARIES AND DATABASE
if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(MRE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# MODES, CORNERS AND PARASITICS
# Each mode at each corner is a mode of its own here, with the port budgets resolved at that corner.
# The parasitics are read after the SDCs, because a port load set later is timed wrongly until they
# are read again. Each corner reads them under its own name: shared, the fast corner's nets kept
# the slow corner's pin loads. Note that in shift mode the timer takes a clock gate whose SE is held
# at 1 to pass no edge, so the registers behind the gates go untimed there and their shift paths
# are left to sign-off; a swap only slows data cells, which lengthens those paths' hold.
set scenes {}
foreach mode $modes {
  foreach corner {ss ff} {
    read_sdc -mode ${mode}_$corner [file join $::env(MRE_MODE_SDCS) ${mode}_$corner.sdc]
    lappend scenes ${mode}_$corner
  }
}
foreach corner {ss ff} {
  read_spef -name routed_$corner $::env(MRE_SPEF)
}
foreach scene $scenes {
  set corner [lindex [split $scene _] 1]
  set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
  define_scene $scene -mode $scene -liberty $::env($libraries) -spef routed_$corner
}

set report [open $::env(MRE_LEAKAGE_REPORT) w]
proc say {line} {
  puts "leakage: $line"
  puts $::report $line
  flush $::report
}

# Worst slack and failing endpoints of one scene, in ps.
proc scene_figures {scene side} {
  set worst ""
  foreach end [find_timing_paths -scenes [get_scenes $scene] -path_delay $side -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [dict create]
  foreach end [find_timing_paths -scenes [get_scenes $scene] -path_delay $side -slack_max 0 \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
      dict set failing $pin $slack
    }
  }
  set tns 0.0
  dict for {pin slack} $failing {
    set tns [expr {$tns + $slack}]
  }
  return [list $worst [dict size $failing] $tns]
}

# Endpoints below a slack, worst over every scene.
proc endpoint_slacks {side limit} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 200000 \
                 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# Each failing scene's figures, as a table row per scene.
proc timing_table {} {
  set rows {}
  foreach scene $::scenes {
    lassign [scene_figures $scene max] setup setup_count setup_tns
    lassign [scene_figures $scene min] hold hold_count hold_tns
    lappend rows [list $scene $setup $setup_count $setup_tns $hold $hold_count $hold_tns]
  }
  return $rows
}

# STARTING TIMING
set start_table [timing_table]
set start_setup [endpoint_slacks max $setup_margin]
set start_hold [endpoint_slacks min $hold_margin]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]
say "start: $::env(MRE_DB)"
say [format "start: %d endpoints under %s ps of setup slack, %d under %s ps of hold slack" \
       [dict size $start_setup] $setup_margin [dict size $start_hold] $hold_margin]
say "start: $start_slew slew and $start_cap capacitance violations"

# VT MIX
# As scripts/vt_mix.tcl counts it: logic and tie cells, without fill, decap, taps and macros.
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}
set start_counts [vt_counts]
set cells [tcl::mathop::+ {*}[dict values $start_counts]]
set rvt [dict get $start_counts R]
set rvt_needed [expr {int(ceil($rvt_goal * $cells / 100.0))}]
say [format "start: %d cells, RVT %d (%.1f%%), LVT %d, SLVT %d; goal %s%% is %d RVT cells" $cells $rvt \
       [expr {100.0 * $rvt / $cells}] [dict get $start_counts L] [dict get $start_counts SL] $rvt_goal $rvt_needed]

# TWINS
# The RVT master must have the same size, the same pins with the same shapes and the same
# obstructions on routing and cut layers; the Vt implant layers are the only difference allowed.
proc master_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

set twins [dict create]
proc twin_of {master} {
  set name [$master getName]
  if {[dict exists $::twins $name]} {
    return [dict get $::twins $name]
  }
  set twin ""
  if {[regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin_name]} {
    set candidate [$::db findMaster $twin_name]
    if {$candidate ne "NULL"
        && [llength [get_lib_cells -quiet */$twin_name]] >= 2
        && [master_shape $candidate] eq [master_shape $master]} {
      set twin $candidate
    } elseif {$candidate ne "NULL"} {
      say "twin: $twin_name differs from $name or lacks a corner, not used"
    }
  }
  dict set ::twins $name $twin
  return $twin
}

# SLACK OF A CELL
# The worst setup slack at its watched pins over every mode and corner, 1e9 where no path reaches them.
proc cell_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
# Clock tree cells, and cells that read a clock net as data, stay as they are, so that insertion
# delay and skew do not move. Cells on the
# worst paths of endpoints that start under the margins stay too, with the cells that load those
# paths' nets, since a swap changes the load that a net presents. A logic cell that no mode times
# (the scan enable trees, held by case analysis) stays as well, because sign-off still judges its
# slew while the timer here does not check it.
set clock_nets [dict create]
foreach mode $scenes {
  set_mode $mode
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
}

proc path_instances {pin side count} {
  set names [dict create]
  foreach end [find_timing_paths -to [sta::find_pin $pin] -path_delay $side -group_path_count $count \
                 -endpoint_path_count $count -unique_paths_to_endpoint] {
    foreach path_pin [[$end path] pins] {
      if {[$path_pin is_top_level_port]} continue
      dict set names [[sta::sta_to_db_inst [$path_pin instance]] getName] 1
    }
  }
  return [dict keys $names]
}

# The cells that load the outputs of the named cells, and those that drive their inputs up to the
# given depth. A slower side input raises the slew that a gate passes on along the path, since the
# timer keeps the worst slew of all its input arcs.
proc around {names depth} {
  set found [dict create]
  set level {}
  foreach name $names {
    dict set found $name 1
    set inst [$::block findInst $name]
    lappend level $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
      foreach load [$net getITerms] {
        dict set found [[$load getInst] getName] 1
      }
    }
  }
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set other [$driver getInst]
          if {![dict exists $found [$other getName]]} {
            dict set found [$other getName] 1
            lappend next $other
          }
        }
      }
    }
    set level $next
  }
  return [dict keys $found]
}

set held [dict create]
foreach pin [dict keys $start_setup] {
  foreach name [around [path_instances $pin max $held_paths] 2] {
    dict set held $name 1
  }
}
foreach pin [dict keys $start_hold] {
  foreach name [around [path_instances $pin min $held_paths] 2] {
    dict set held $name 1
  }
}

set candidates [dict create]
set skipped [dict create clock 0 register 0 held 0 twin 0 slew 0 untimed 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
  set name [$inst getName]
  set outputs {}
  set inputs {}
  set clock 0
  set register 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[dict exists $clock_nets [$net getName]]} {
        set clock 1
      }
      lappend outputs [sta::find_pin $name/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal]} {
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        set register 1
      } elseif {[dict exists $clock_nets [$net getName]]} {
        set clock 1
      }
      lappend inputs $pin
    }
  }
  if {$clock} {
    dict incr skipped clock
    continue
  }
  if {$register && !$registers} {
    dict incr skipped register
    continue
  }
  if {[dict exists $held $name]} {
    dict incr skipped held
    continue
  }
  set twin [twin_of $master]
  if {$twin eq ""} {
    dict incr skipped twin
    continue
  }
  set worst_slew 0.0
  foreach pin $outputs {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  if {$worst_slew * $slew_growth > $slew_limit * (1.0 - $slew_margin / 100.0)} {
    dict incr skipped slew
    continue
  }
  # A register's own setup and hold checks sit on its inputs, and its clock-to-output delay grows.
  set watched $outputs
  if {$register} {
    set watched [concat $outputs $inputs]
  }
  if {[cell_slack $watched] >= 1e9 && [$master getType] eq "CORE"} {
    dict incr skipped untimed
    continue
  }
  dict set candidates $name [list $inst $master $twin $watched]
}
say [format "candidates: %d; left out: %d on clock nets, %d registers, %d on starting misses, %d without a twin, %d by slew, %d untimed" \
       [dict size $candidates] [dict get $skipped clock] [dict get $skipped register] [dict get $skipped held] \
       [dict get $skipped twin] [dict get $skipped slew] [dict get $skipped untimed]]

# CHECKS AFTER A BATCH
# Every endpoint must keep the lower of its starting slack and the margin, and no new slew or
# capacitance violation may appear.
proc misses {} {
  set found {}
  dict for {pin slack} [endpoint_slacks max $::setup_margin] {
    set floor [expr {[dict exists $::start_setup $pin] ? min([dict get $::start_setup $pin], $::setup_margin) : $::setup_margin}]
    if {$slack < $floor - $::tolerance} {
      lappend found [list max $pin $slack $floor]
    }
  }
  dict for {pin slack} [endpoint_slacks min $::hold_margin] {
    set floor [expr {[dict exists $::start_hold $pin] ? min([dict get $::start_hold $pin], $::hold_margin) : $::hold_margin}]
    if {$slack < $floor - $::tolerance} {
      lappend found [list min $pin $slack $floor]
    }
  }
  return $found
}

proc electrical_pins {} {
  if {[sta::max_slew_violation_count] <= $::start_slew && [sta::max_capacitance_violation_count] <= $::start_cap} {
    return {}
  }
  set file [file join [file dirname $::env(MRE_LEAKAGE_REPORT)] leakage_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [sta::find_pin $pin] ne "NULL"} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

proc swap {names to_twin} {
  foreach name $names {
    lassign [dict get $::candidates $name] inst master twin
    $inst swapMaster [expr {$to_twin ? $twin : $master}]
  }
}

# BATCHES
set swapped [dict create]
set frozen [dict create]
set step_rows {}
foreach step $steps {
  if {$rvt >= $rvt_needed} break
  set threshold [expr {$setup_margin + $step}]
  set ranked {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name] || [dict exists $frozen $name]} continue
    set slack [cell_slack [lindex $entry 3]]
    if {$slack >= $threshold} {
      lappend ranked [list $name $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set batch [lmap row [lrange $ranked 0 [expr {$rvt_needed - $rvt - 1}]] {lindex $row 0}]
  if {[llength $batch] == 0} {
    lappend step_rows [list $step 0 0 0 $rvt]
    continue
  }
  swap $batch 1
  set in_batch [dict create]
  foreach name $batch {
    dict set in_batch $name 1
  }

  # Cells of the batch on each new miss go back to their own Vt and stay there: those on its worst
# paths, else those around the paths.
  set reverted 0
  set clean 0
  for {set round 0} {$round < $repair_rounds} {incr round} {
    set back [dict create]
    set found [misses]
    if {[info exists ::env(MRE_LEAKAGE_DEBUG)]} {
      foreach miss $found {
        report_checks -to [sta::find_pin [lindex $miss 1]] -path_delay [lindex $miss 0] -format full_clock_expanded \
          -fields {slew cap input_pin} -digits 3 -group_path_count 1 >> $::env(MRE_LEAKAGE_DEBUG)
      }
    }
    foreach miss $found {
      lassign $miss side pin
      set path [path_instances $pin $side $repair_paths]
      foreach depth {-1 1 3} {
        set near [expr {$depth < 0 ? $path : [around $path $depth]}]
        set on_path {}
        foreach name $near {
          if {[dict exists $in_batch $name]} {
            lappend on_path $name
          }
        }
        if {[llength $on_path] > 0} break
      }
      foreach name $on_path {
        dict set back $name 1
      }
    }
    set electrical [electrical_pins]
    foreach pin $electrical {
      set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $in_batch $name]} {
          dict set back $name 1
        }
      }
    }
    say [format "  round %d: %d misses, %d electrical, %d to revert%s" $round [llength $found] [llength $electrical] \
           [dict size $back] [expr {[llength $found] ? ", first [lindex $found 0]" : ""}]]
    if {[llength $found] == 0 && [dict size $back] == 0} {
      set clean 1
      break
    }
    if {[dict size $back] == 0} break
    swap [dict keys $back] 0
    foreach name [dict keys $back] {
      dict unset in_batch $name
      dict set frozen $name 1
      incr reverted
    }
  }
  if {!$clean} {
    # The misses did not clear, so the whole batch goes back.
    swap [dict keys $in_batch] 0
    foreach name [dict keys $in_batch] {
      dict set frozen $name 1
      incr reverted
    }
    set in_batch [dict create]
  }
  foreach name [dict keys $in_batch] {
    dict set swapped $name 1
  }
  incr rvt [dict size $in_batch]
  lappend step_rows [list $step [llength $batch] $reverted [dict size $in_batch] $rvt]
  say [format "step %3d ps: %6d chosen, %5d reverted, %6d kept, RVT %6d (%.1f%%)" $step [llength $batch] \
         $reverted [dict size $in_batch] $rvt [expr {100.0 * $rvt / $cells}]]
}

# FINAL TIMING
set end_table [timing_table]
set end_counts [vt_counts]
set final_misses [misses]

say ""
say "Vt mix (logic and tie cells)"
say [format "  %-5s %8s %7s %8s %7s" class before share after share]
foreach {vt label} {R RVT L LVT SL SLVT} {
  say [format "  %-5s %8d %6.1f%% %8d %6.1f%%" $label [dict get $start_counts $vt] \
         [expr {100.0 * [dict get $start_counts $vt] / $cells}] [dict get $end_counts $vt] \
         [expr {100.0 * [dict get $end_counts $vt] / $cells}]]
}
say ""
say "Batches (step over the setup margin, in ps)"
say [format "  %6s %8s %8s %8s %8s" step chosen reverted kept RVT]
foreach row $step_rows {
  say [format "  %6s %8d %8d %8d %8d" {*}$row]
}
say ""
say "Timing before and after (worst slack in ps, failing endpoints, TNS in ps)"
say [format "  %-11s %9s %5s %9s %9s %5s %9s   %9s %5s %9s %9s %5s %9s" scene setup n tns hold n tns \
       setup n tns hold n tns]
foreach before $start_table after $end_table {
  say [format "  %-11s %9.2f %5d %9.2f %9.2f %5d %9.2f   %9.2f %5d %9.2f %9.2f %5d %9.2f" \
         {*}$before {*}[lrange $after 1 end]]
}
say ""
say "Electrical: slew violations [sta::max_slew_violation_count] (start $start_slew), capacitance [sta::max_capacitance_violation_count] (start $start_cap)"
foreach miss $final_misses {
  say "miss: $miss"
}

# OUTPUT
set swaps [open [file rootname $::env(MRE_LEAKAGE_REPORT)].swaps.tsv w]
puts $swaps "instance\tfrom\tto"
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $candidates $name] inst master twin
  puts $swaps "$name\t[$master getName]\t[$twin getName]"
}
close $swaps
write_db $::env(MRE_LEAKAGE_DB)
close $report

if {[llength $final_misses] > 0} {
  puts "leakage: FAIL, [llength $final_misses] endpoints below their floor after the last batch"
  exit 1
}
if {$rvt < $rvt_needed} {
  puts [format "leakage: RVT reached %.1f%%, short of the %s%% goal" [expr {100.0 * $rvt / $cells}] $rvt_goal]
}
puts "leakage: done"
