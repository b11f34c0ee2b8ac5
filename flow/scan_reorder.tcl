# Scan chains in the order of the clock tree's leaves.
#
# scan_stitch.tcl snakes each chain through its strip by placement, before the tree exists, so a
# chain steps between registers of different leaf drivers at almost every flop, and each such step
# is a hold race as large as the skew between the two leaves: hold repair after the tree added
# 8,235 buffers on scan paths alone (runs/cts2.rst). Here each chain keeps its registers, but they
# are ordered by the leaf net that clocks them: the leaf groups snake through the chain's strip by
# their centroids, and the registers of a group follow one another. A step between groups remains
# a race; a step within one is not.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

proc mre_is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The flop whose SI a net reaches through buffers, or the scan_out port, with the pin or port met.
proc mre_next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm]
      }
      if {[mre_is_plain_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

proc mre_is_synchronizer {inst} {
  return [string match *sync*stage* [$inst getName]]
}

# Entries {key x y item} in bands of the given height, snaking east and west.
proc mre_snake {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry key x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set chain_count 16
set new_buffers 0
set unloaded 0
set reordered 0
set group_steps 0
for {set c 0} {$c < $chain_count} {incr c} {
  # THE CHAIN AS STITCHED
  set head [$block findBTerm "scan_in\[$c\]"]
  set net [$head getNet]
  # The net at the first flop's SI, behind the port's input buffer, stays the chain's head.
  set flops {}
  set head_net ""
  while 1 {
    set found [mre_next_in_chain $net]
    if {[llength $found] == 0} {
      error "scan_reorder: chain $c breaks after [llength $flops] flops"
    }
    lassign $found kind pin
    if {$kind eq "port"} {
      set tail_port $pin
      break
    }
    if {$head_net eq ""} {
      set head_net [$pin getNet]
    }
    lappend flops [$pin getInst]
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  # NEW ORDER
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set group_entries {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set entries {}
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend entries [list [$flop getName] $x $y $flop]
    }
    set count [llength $members]
    lappend group_entries [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [mre_snake $entries $band]]
  }
  set order {}
  foreach members [mre_snake $group_entries $band] {
    lappend order {*}$members
  }
  # No chain ends on a synchronizer stage.
  set last [expr {[llength $order] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    for {set k $end} {$k >= 0 && $k <= $last && [mre_is_synchronizer [lindex $order $k]]} {incr k $step} {}
    if {$k < 0 || $k > $last} {
      error "scan_reorder: chain $c holds only synchronizer stages"
    }
    set flop [lindex $order $k]
    set order [lreplace $order $k $k [lindex $order $end]]
    set order [lreplace $order $end $end $flop]
  }

  # RECONNECTION
  set old_nets {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  # scan_out is driven by a string of buffers, each the only load of the one before, from a net of
  # the old last flop; the first buffer of that string moves to the new last flop. A buffer before
  # it may also drive functional loads, so it stays. Where there is no buffer, scan_out gets one.
  # Nothing is removed: cells removed while the timer held the tree crashed the repair that follows.
  set port_net [$tail_port getNet]
  set tail_pin ""
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [mre_is_plain_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
    set tail_pin [[$driver getInst] findITerm A]
    while 1 {
      set input_net [$tail_pin getNet]
      set driver [$input_net getFirstOutput]
      if {$driver eq "NULL" || ![mre_is_plain_buffer [$driver getInst]]
          || [llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]] > 0} break
      set tail_pin [[$driver getInst] findITerm A]
    }
    $tail_pin disconnect
  } else {
    $tail_port disconnect
  }
  # A chain whose first flop hangs on the port itself gets a buffer at the port, as every other
  # input port has.
  if {[llength [$head_net getBTerms]] > 0} {
    set master [[ord::get_db] findMaster $::env(MRE_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$c]
    set port_box [[lindex [$head getBPins] 0] getBBox]
    $buffer setLocation [$port_box xMin] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block scan_in_net_$c]
    foreach iterm [$head_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $head_net
    [$buffer findITerm Y] connect $buffered
    set head_net $buffered
    incr new_buffers
  }
  set previous $head_net
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr group_steps
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  if {$tail_pin ne ""} {
    $tail_pin connect $previous
  } else {
    set master [[ord::get_db] findMaster $::env(MRE_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$c]
    set port_box [[lindex [$tail_port getBPins] 0] getBBox]
    $buffer setLocation [$port_box xMin] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block scan_out_net_$c]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $tail_port connect $out_net
    incr new_buffers
  }
  foreach net $old_nets {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1 && [[lindex $iterms 0] getIoType] eq "OUTPUT"} {
      incr unloaded
    }
  }
  incr reordered [llength $order]
  puts "scan_reorder: chain $c, [llength $order] flops in [dict size $groups] leaf groups"
}
puts "scan_reorder: $reordered flops, $group_steps steps between leaf groups, $new_buffers new port buffers, $unloaded cells left driving nothing"
global_connect
