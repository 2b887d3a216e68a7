set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Setup repair may put a pair of inverters into a scan link, which the chain passes like a buffer.
proc is_link_stage {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# where a chain's last flop joins its scan output
# That is the input of the port buffer when the buffer drives the port alone, else the port. A buffer further up may
# also drive functional loads that repair hung on the last flop's output, and must keep its input.
proc port_lead {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]] && [$net getITermCount] == 1} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# scan inputs and scan outputs reached from a net through buffers, each with the pin or port that leads to it
proc scan_stages {net} {
  set found {}
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net first
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set lead [expr {$first eq "" ? $iterm : $first}]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list $iterm $lead]
      } elseif {[is_link_stage $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] $lead]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm [port_lead $bterm]]
      }
    }
  }
  return $found
}

# the clock port at the root of a leaf net, through tree buffers and clock gates
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "[$net getName] is driven by [$driver getName], which is no tree buffer or clock gate"
    }
  }
  [lindex [$net getBTerms] 0] getName
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc drives_port {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# chains as stitched
set chains {}
set leaf_changes 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set head ""
  while 1 {
    set stages [scan_stages $net]
    if {[llength $stages] != 1} {
      error "chain $index has [llength $stages] successors after [llength $flops] flops"
    }
    lassign [lindex $stages 0] stage lead
    if {[$stage getTypeName] eq "dbBTerm"} {
      if {[$stage getName] ne "scan_out\[$index\]"} {
        error "chain $index ends at [$stage getName]"
      }
      break
    }
    if {$head eq ""} {
      set head [$stage getNet]
    }
    set inst [$stage getInst]
    if {[llength $flops] && [[[lindex $flops end] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr leaf_changes
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $flops { clock_root [[$inst findITerm CLK] getNet] }]]
  if {[llength $clocks] != 1} {
    error "chain $index is clocked by [join $clocks { and }]"
  }
  dict set chains $index [dict create clock [lindex $clocks 0] head $head tail $lead flops $flops]
}
puts "stitched chains change leaf $leaf_changes times"

# order within a leaf
# Rows are taken in bands of 2.16 um, up or down the strip, each band across and back.
set band [expr {round(2.16 * $dbu)}]
proc order_leaf {entries direction} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 1] / $::band}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc leaf_center {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 0]}]
    set y [expr {$y + [lindex $entry 1]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

# Leaves are cut into strips by x, as many as the domain had chains and exactly as long. Each strip runs up its west
# leaves and down its east ones, so that both ends of a chain come back to the scan pins on the south edge.
proc order_strip {entries} {
  set leaves {}
  foreach entry $entries {
    dict lappend leaves [lindex $entry 3] $entry
  }
  set centers [lsort -real -index 1 [lmap {leaf members} $leaves { list $leaf {*}[leaf_center $members] }]]
  set half [expr {[llength $entries] / 2}]
  set count 0
  set west {}
  set east {}
  foreach center $centers {
    if {$count < $half} {
      lappend west $center
    } else {
      lappend east $center
    }
    incr count [llength [dict get $leaves [lindex $center 0]]]
  }
  set ordered {}
  foreach part [list [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] direction {up down} {
    foreach center $part {
      lappend ordered {*}[order_leaf [dict get $leaves [lindex $center 0]] $direction]
    }
  }
  lmap entry $ordered { lindex $entry 2 }
}

set order {}
foreach clock [lsort -unique [lmap {index chain} $chains { dict get $chain clock }]] {
  set indices [lsort -integer [dict keys [dict filter $chains script {index chain} { expr {[dict get $chain clock] eq $clock} }]]]
  set leaves {}
  foreach index $indices {
    foreach inst [dict get $chains $index flops] {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend leaves $leaf [list {*}[location $inst] $inst $leaf]
    }
  }
  set centers [lsort -real -index 1 [lmap {leaf members} $leaves { list $leaf {*}[leaf_center $members] }]]
  set sorted {}
  foreach center $centers {
    lappend sorted {*}[lsort -integer -index 0 [dict get $leaves [lindex $center 0]]]
  }
  set total [llength $sorted]
  set count [llength $indices]
  set position 0
  foreach index $indices {
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]
    dict set order $index [order_strip [lrange $sorted $first $last]]
    incr position
  }
}

# stitching
# The chain must not end on a flop that already drives a port, nor on a synchronizer stage.
set old_nets {}
dict for {index chain} $chains {
  foreach inst [dict get $chain flops] {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set lengths {}
set leaf_changes 0
dict for {index flops} $order {
  for {set tail [expr {[llength $flops] - 1}]} {$tail > 0} {incr tail -1} {
    set inst [lindex $flops $tail]
    if {![drives_port $inst] && ![string match *sync* [$inst getName]]} break
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set net [dict get $chains $index head]
  set previous ""
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr leaf_changes
    }
    set net [output_net $inst]
    set previous $inst
  }
  set tail [dict get $chains $index tail]
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
  $tail connect $net
  lappend lengths [llength $flops]
  puts [format "chain %2d  %-7s  %5d flops" $index [dict get $chains $index clock] [llength $flops]]
}

# buffers and nets left without a load
# Nets are looked up by name, since taking out one buffer can take its input net with it.
# remove_dangling, with the inverters of a link too
proc remove_dangling_link {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} return
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling_link $input
  }
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  remove_dangling_link $net
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "reordered chains change leaf %d times, lengths %d to %d, mean %.1f" $leaf_changes \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean]
