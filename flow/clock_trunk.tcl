# clk's trunk: a root buffer at the south end of the core's centre line drives one trunk net that runs north, and
# a tap buffer on it for each band of rows drives that band's registers and clock gates. The tree builder then
# builds a tree on each tap's net, so that the clock reaches each band from the trunk rather than from the port.
set trunk_port [$block findBTerm clk]
set trunk_source [$trunk_port getNet]
set sinks {}
foreach iterm [$trunk_source getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $y $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set core [$block getCoreArea]
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc trunk_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# root at the south end, fed from the port
set root [trunk_buffer clock_trunk_root $clock_trunk_root_buffer $trunk_x [lindex $sinks 0 0]]
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk
foreach entry $sinks {
  [lindex $entry 1] disconnect
}
[$root findITerm A] connect $trunk_source

# taps, one for each band of an equal share of the sinks
set trunk_nets {}
set count [llength $sinks]
for {set band 0} {$band < $clock_trunk_taps} {incr band} {
  set first [expr {$band * $count / $clock_trunk_taps}]
  set last [expr {($band + 1) * $count / $clock_trunk_taps - 1}]
  set members [lrange $sinks $first $last]
  set middle [lindex $members [expr {[llength $members] / 2}] 0]
  set tap [trunk_buffer clock_trunk_tap_$band $clock_trunk_tap_buffer $trunk_x $middle]
  [$tap findITerm A] connect $trunk
  set net [odb::dbNet_create $block clock_trunk_band_$band]
  [$tap findITerm Y] connect $net
  foreach entry $members {
    [lindex $entry 1] connect $net
  }
  lappend trunk_nets clock_trunk_band_$band
  puts [format "trunk tap %d at y %.1f um: %d sinks" $band [expr {double($middle) / [$block getDbUnitsPerMicron]}] [llength $members]]
}
detailed_placement
set_dont_touch [get_cells {clock_trunk_root clock_trunk_tap_*}]
