if {![info exists ::env(MRE_DB)] || ![file exists $::env(MRE_DB)]} {
  puts "FAIL MRE_DB is not set or names no file"
  exit 1
}
read_db $::env(MRE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(MRE_BOXES) w]

proc microns {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out "die [microns [$block getDieArea]]"

# INSTANCES
# Fill, decap and taps are left out. A cell line ends with the ids of its signal nets.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match "*FILL*" [$master getName]]
      || [string match "*TAPCELL*" [$master getName]]} continue
  set name [string map {"\\" ""} [$inst getName]]
  if {[$master isBlock]} {
    puts $out "macro [microns [$inst getBBox]] $name [$master getName]"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getId]
    }
  }
  puts $out "cell [microns [$inst getBBox]] $name $nets"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [microns $box] [$bterm getName]"
    }
  }
}

# CLOCK TRUNK
# Routed segments of the port net, the trunk nets and the root net; vias are left out.
foreach net [$block getNets] {
  set name [$net getName]
  if {!($name eq "clk" || $name eq "clk_root" || [string match "clk_trunk_*" $name])} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        puts $out "wire [microns $shape] $name [[$step cget -layer] getName]"
      }
    }
  }
}
close $out
