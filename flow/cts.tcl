set previous_stage 6_place
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# memories off the tree
# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well before the flops, so they
# are taken off while the tree is built and hung on the nearest register leaf afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend memory_clocks $iterm
  $iterm disconnect
}

# trees for clk and axi_clk, gated branches balanced against free ones
clock_tree_synthesis -buf_list $clock_buffers -balance_levels
repair_clock_nets
estimate_parasitics -placement

# memories onto the register tree
# Each SRAM clock pin (25 fF, as much as 40 flops) gets a leaf buffer of its own, fed from the same net as the
# nearest free-running leaf and sized so that the memory is clocked with that leaf's flops at the slow corner. A leaf
# here is a net reached from the clock port through tree buffers alone that clocks flops.
proc free_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock arrival at a pin at one corner, midway between early and late
proc arrival {iterm corner} {
  set pin [get_pins [$iterm getName]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock at [$iterm getName]"
  }
  expr {($early + $late) / 2}
}

proc memory_offset {iterm target} {
  expr {[arrival $iterm slow] - $target}
}

# How far a trial misses its aim. A slew over the target, at the buffer's input or at its load, outweighs any
# distance.
proc miss {inst load measure} {
  set slew 0.0
  foreach iterm [list [$inst findITerm A] $load] {
    set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  expr {($slew > $::clock_slew_target ? 1e6 : 0) + abs([{*}$measure])}
}

# the size of a tree buffer that misses its aim least
proc best_master {inst load measure} {
  set best {}
  foreach name $::clock_buffers {
    $inst swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set miss [miss $inst $load $measure]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $name $miss]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return $best
}

set leaves [lmap leaf [free_leaves clk] { list {*}$leaf {*}[center [[driver [lindex $leaf 0]] getBBox]] }]
set index 0
foreach iterm $memory_clocks {
  lassign [center [$iterm getBBox]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net flops leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $net $flops $distance]
    }
  }
  lassign $best net flops distance
  set target [expr {[tcl::mathop::+ {*}[lmap flop $flops { arrival $flop slow }]] / [llength $flops]}]

  # A memory far from its leaf is fed from further up the tree, to make up for its longer wire.
  set feeds {}
  set feed $net
  while {[llength $feeds] < 3 && [$feed getBTermCount] == 0} {
    set feed [[[driver $feed] findITerm A] getNet]
    lappend feeds $feed
  }
  $iterm connect [lindex $feeds 0]
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [$iterm getName]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  set choice {}
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    lassign [best_master $buffer $iterm [list memory_offset $iterm $target]] master miss
    if {$choice eq "" || $miss < [lindex $choice 2]} {
      set choice [list $feed $master $miss]
    }
  }
  lassign $choice feed master
  $input disconnect
  $input connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts [format "%s: %s on %s for %s, %.1f um away, clocked %.1f ps from its flops" [[$iterm getInst] getName] \
    $master [$feed getName] [$net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] \
    [expr {[arrival $iterm slow] - $target}]]
  incr index
}

# slow edges inside the tree
# The builder aims its leaves at the flops' clock pins and leaves the nets into clock gates, between levels of the
# tree and into the memory buffers slower, so their drivers are sized up, a step at a time, until every pin of the
# tree is within the slew target at the slow corner.
proc tree_nets {} {
  set nets {}
  set queue [lmap port {clk axi_clk} { [$::block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc net_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $slew
}

for {set pass 0} {$pass < [llength $clock_buffers]} {incr pass} {
  set resized 0
  foreach net [tree_nets] {
    if {[$net getBTermCount] || [net_slew $net] <= $clock_slew_target} continue
    set driver [driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set size [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} continue
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $size+1]]
    incr resized
  }
  estimate_parasitics -placement
  puts "slew pass $pass: $resized tree buffers sized up"
  if {!$resized} break
}

# insertion delay of axi_clk matched to clk
# The two clocks are synchronous and every path between them is timed, so the earlier tree is delayed at its root
# by a chain of buffers, each sized for the closest match, until the mean arrivals at the flops agree at the slow
# corner.
set ::clock_tree_built 1
proc clock_gap {} {
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}
set gap [clock_gap]
puts [format "mean insertion at the slow corner: clk %.1f ps, axi_clk %.1f ps" [mean_clock_arrival clk slow] \
  [mean_clock_arrival axi_clk slow]]
set port [expr {$gap > 0 ? "axi_clk" : "clk"}]
set root [[$block findBTerm $port] getNet]
for {set index 0} {abs($gap) > $clock_match} {incr index} {
  set buffer [insert_buffer -net [$root getName] -buffer_cell [lindex $clock_buffers 0] \
    -buffer_name ${port}_delay_$index -net_name ${port}_delay_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set load [lsearch -inline -not -exact [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]]
  set master [lindex [best_master $buffer $load clock_gap] 0]
  set previous $gap
  set gap [clock_gap]
  puts [format "%s on %s: clk leads axi_clk by %.1f ps" $master $port $gap]
  if {abs($gap) >= abs($previous)} {
    error "the clock trees cannot be brought within $clock_match ps"
  }
}
detailed_placement

# scan chains by clock leaf
# The chains were stitched by location before the tree existed, so two neighbours often hang on leaves tens of ps
# apart and the link between them needs hold buffers. Each domain's flops are taken again, leaf by leaf, in as many
# chains and strips as before, and the scan ports and their buffers stay where they are.
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement

# port budgets follow the tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, then hold at both corners
# Hold repair runs with scan_en free, so that the shift paths into SI pins are repaired too. It may use the
# platform's delay cells, which the rest of the flow leaves alone, because they give the SRAM inputs and the input
# ports their hold with half the cells that plain buffers need.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
connect_supplies
check_supplies
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/7_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 1 >> $reports/7_cts_hold.rpt
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable negative { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
set summary [list [string trim $setup] [string trim $negative] "hold [string trim $hold]" \
  [format "clk leads axi_clk by %.1f ps" [clock_gap]]]
puts [join $summary \n]
set channel [open $reports/7_cts_summary.rpt w]
puts $channel [join $summary \n]
close $channel
report_design_area

write_stage 7_cts
