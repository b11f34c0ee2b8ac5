foreach name {MRE_DB MRE_WORK} {
  if {![info exists ::env($name)]} {
    puts "scan_shift_sim: $name is not set"
    exit 1
  }
}
read_db $::env(MRE_DB)
set block [ord::get_db_block]
set chain_count 16

# Next stage of a chain: the SI pin that a net reaches, through buffers and inverters, and the
# inversions on the way. Anything else on the net is functional fanout.
proc next_stage {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_stage [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverters, and with which inversions.
proc port_polarity {net port inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $inverted
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set polarity [port_polarity [$output getNet] $port [expr {$inverted ^ ($kind eq "INV")}]]
          if {$polarity ne ""} {
            return $polarity
          }
        }
      }
    }
  }
  return ""
}

# TRACE
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set inversions {}
set total 0
for {set c 0} {$c < $chain_count} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "scan_shift_sim: scan_in\[$c\] drives nothing"
    exit 1
  }
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  while {$length <= $scan_flops} {
    set stages [next_stage $net $inverted]
    if {[llength $stages] == 0} break
    if {[llength $stages] > 1} {
      puts "scan_shift_sim: chain $c forks after $length flops"
      exit 1
    }
    lassign [lindex $stages 0] flop inverted
    set inverted [expr {!$inverted}]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set inverted [port_polarity $net "scan_out\[$c\]" $inverted]
  if {$inverted eq ""} {
    puts "scan_shift_sim: chain $c ends after $length flops away from scan_out\[$c\]"
    exit 1
  }
  lappend lengths $length
  lappend inversions $inverted
  incr total $length
}
puts "scan_shift_sim: chains of $lengths flops, $total of $scan_flops scan flops"
if {$total != $scan_flops} {
  puts "scan_shift_sim: [expr {$scan_flops - $total}] scan flops are on no chain"
  exit 1
}

# NETLIST AND EXPECTED CHAINS
set header [open $::env(MRE_WORK)/chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTED \[16\] = '{[join $inversions {, }]};"
close $header
# Physical cells (taps, fillers, decaps) have no function and stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MRE_WORK)/netlist.v
