set previous_stage 4_global_place
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set domains {}
set seen {}
foreach clock {clk axi_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $seen [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $seen [$inst getName]] and $clock"
    }
    dict set seen [$inst getName] $clock
    lappend flops $inst
  }
  dict set domains $clock $flops
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    error "[$inst getName] is in no clock domain"
  }
}

# chains for each domain
# The chains are split between the domains so that no chain strays further from the mean length than it must.
set clk_count [llength [dict get $domains clk]]
set axi_count [llength [dict get $domains axi_clk]]
set mean [expr {double($clk_count + $axi_count) / $scan_chains}]
set best_spread 1e9
for {set axi_chains 1} {$axi_chains < $scan_chains} {incr axi_chains} {
  set clk_chains [expr {$scan_chains - $axi_chains}]
  set spread 0.0
  foreach count [list $clk_count $axi_count] chains [list $clk_chains $axi_chains] {
    foreach length [list [expr {$count / $chains}] [expr {($count + $chains - 1) / $chains}]] {
      set spread [expr {max($spread, abs($length - $mean) / $mean)}]
    }
  }
  if {$spread < $best_spread} {
    set best_spread $spread
    set chain_split [dict create clk $clk_chains axi_clk $axi_chains]
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Each chain takes a vertical strip of its domain's flops, runs up the strip's west half and down its east half in
# bands, so that both ends come back to the scan pins on the south edge.
proc order_strip {flops band} {
  set entries [lmap inst $flops { concat [location $inst] [list $inst] }]
  set entries [lsort -integer -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  set ordered {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {up down} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend ordered [lindex $entry 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

set band [expr {round(2.16 * $dbu)}]
set chains {}
dict for {clock flops} $domains {
  set count [dict get $chain_split $clock]
  set sorted [lmap entry [lsort -integer -index 0 [lmap inst $flops { concat [location $inst] [list $inst] }]] { lindex $entry 2 }]
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip [order_strip [lrange $sorted $first $last] $band]
    lappend chains [list [lindex [location [lindex $strip 0]] 0] $clock $strip]
  }
}
set chains [lsort -integer -index 0 $chains]

# stitching
# SDFH has only QN, so every stage inverts; the scan test accounts for that.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc has_port {net} {
  expr {[llength [$net getBTerms]] > 0}
}

set tie_net [$block findNet scan_tie]
set index 0
foreach chain $chains {
  lassign $chain x clock flops
  # The chain must not end on a flop that already drives a port, nor on a synchronizer stage.
  for {set tail [expr {[llength $flops] - 1}]} {$tail > 0} {incr tail -1} {
    set inst [lindex $flops $tail]
    if {![has_port [output_net $inst]] && ![string match *sync* [$inst getName]]} break
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst]
  }

  # the scan output was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dangling $old
  }
  $scan_out connect $net

  puts [format "chain %2d  %-7s  %5d flops" $index $clock [llength $flops]]
  lappend lengths [llength $flops]
  incr index
}

if {[$tie_net getITermCount] != 1} {
  error "[expr {[$tie_net getITermCount] - 1}] scan inputs are still tied"
}
remove_dangling $tie_net

set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "chain lengths %d to %d, mean %.1f, largest deviation %.1f%%" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean [expr {100 * $spread}]]

write_stage 5_scan_stitch
