# clk's trunk: the registers and clock gates are cut into bands of rows of an equal count, and a chain of trunk
# buffers on the core's centre line runs from the band at the clock pin's height out to the south and north edges.
# Each trunk buffer drives the next one and a tap buffer, on whose net the tree builder builds that band's tree.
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
foreach entry $sinks {
  [lindex $entry 1] disconnect
}
set core [$block getCoreArea]
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  return $net
}

# bands and their heights
set count [llength $sinks]
set bands {}
for {set band 0} {$band < $clock_trunk_taps} {incr band} {
  set members [lrange $sinks [expr {$band * $count / $clock_trunk_taps}] [expr {($band + 1) * $count / $clock_trunk_taps - 1}]]
  lappend bands [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
}
set start [lsearch -integer -sorted -bisect [lmap entry $bands { lindex $entry 0 }] [[$trunk_port getBBox] yMin]]
set start [expr {max($start, 0)}]

# the trunk from the pin's band outwards, each way
set trunk_nets {}
set root [trunk_buffer clock_trunk_root $clock_trunk_buffer [$core xMin] [[$trunk_port getBBox] yMin] $trunk_source]
foreach direction {-1 1} {
  set feed $root
  set first [expr {$direction < 0 ? $start : $start + 1}]
  for {set band $first} {$band >= 0 && $band < $clock_trunk_taps} {incr band $direction} {
    lassign [lindex $bands $band] y members
    set feed [trunk_buffer clock_trunk_$band $clock_trunk_buffer $trunk_x $y $feed]
    set tap [trunk_buffer clock_trunk_tap_$band $clock_trunk_tap_buffer $trunk_x $y $feed]
    foreach entry $members {
      [lindex $entry 1] connect $tap
    }
    lappend trunk_nets [$tap getName]
    puts [format "trunk band %d at y %.1f um: %d sinks" $band [expr {double($y) / [$block getDbUnitsPerMicron]}] \
      [llength $members]]
  }
}

# The builder builds trees only on the nets that it is given, so axi_clk and the nets behind the clock gates go with
# the bands.
lappend trunk_nets [[[$block findBTerm axi_clk] getNet] getName]
set pending $trunk_nets
while {[llength $pending]} {
  set pending [lassign $pending name]
  foreach iterm [[$block findNet $name] getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {[$iterm isInputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend trunk_nets [[$gated getNet] getName]
      lappend pending [[$gated getNet] getName]
    }
  }
}
detailed_placement
set_dont_touch [get_cells clock_trunk*]
