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
if {[info exists clock_trunk_taps]} {
  source $flow_dir/clock_trunk.tcl
  clock_tree_synthesis -buf_list $clock_buffers -balance_levels -clk_nets $trunk_nets
  unset_dont_touch [get_cells clock_trunk*]
} else {
  clock_tree_synthesis -buf_list $clock_buffers -balance_levels
}
repair_clock_nets
estimate_parasitics -placement

# memories onto the register tree
# Each SRAM clock pin (25 fF, as much as 40 flops) gets a leaf buffer of its own, sized so that the memory is clocked
# memory_clock_lead ahead of the flops that drive its inputs, on their mean at the slow corner.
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

# How far a trial misses its aim. A slew over the target, anywhere on the net that feeds the buffer or at its load,
# outweighs any distance, and of two such trials the one with the lower slew wins.
proc miss {inst load measure} {
  set slew 0.0
  set pins [list $load]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  if {$slew > $::clock_slew_target} {
    return [expr {1e6 + $slew}]
  }
  expr {abs([{*}$measure])}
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

# free-running nets of the tree, each with its driver's place and its arrival at the slow corner
proc free_nets {port} {
  set nets {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        lappend nets [list [$output getNet] {*}[center [$inst getBBox]] [arrival $output slow]]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

set tree [free_nets clk]
set index 0
foreach iterm $memory_clocks {
  set memory [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  set inputs {}
  foreach pin [$memory getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getName]
    }
  }
  set writers {}
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
    set writer [$block findITerm [get_full_name $pin]]
    if {$writer ne "NULL" && [string match SDF* [[[$writer getInst] getMaster] getName]]} {
      lappend writers $writer
    }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}[lmap flop $writers { arrival $flop slow }]] / [llength $writers]}]
  set target [expr {$flop_mean - $memory_clock_lead}]

  # The feeds tried are the four free-running nets nearest the memory that arrive 10 to 50 ps before the target,
  # which is what a buffer and its wire take. A net high in the tree, chosen for its early arrival alone, could be far
  # away, and a long branch to the memory would spoil its slew.
  set feeds {}
  set nearest [lsort -real -index 0 [lmap entry $tree {
    lassign $entry feed feed_x feed_y feed_arrival
    list [expr {abs($feed_x - $x) + abs($feed_y - $y)}] $feed $feed_arrival
  }]]
  foreach entry $nearest {
    lassign $entry feed_distance feed feed_arrival
    if {$feed_arrival >= $target - 50 && $feed_arrival <= $target - 10} {
      lappend feeds $feed
    }
    if {[llength $feeds] == 4} break
  }
  if {![llength $feeds]} {
    lappend feeds [lindex $nearest 0 1]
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
  puts [format "%s: %s on %s, clocked %.1f ps from the %d flops that drive it" [$memory getName] $master \
    [$feed getName] [expr {[arrival $iterm slow] - $flop_mean}] [llength $writers]]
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

if {[info exists register_clock_leads]} {
  source $flow_dir/clock_lead.tcl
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
# Hold repair may use the platform's delay cells, because they give the SRAM inputs and the input ports their hold
# with half the cells that plain buffers need.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells

# input port buffers as delay cells
# An input with a minimum delay of zero meets its first flops well inside their hold window, because the delay counts
# from the mean clock arrival and those flops are clocked later. Each such input already has a port buffer of its own,
# which takes the smallest delay cell that clears the hold margin, or the slowest that leaves port_delay_setup_slack.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getITermCount] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]] && \
      [get_property [get_pins [$buffer getName]/Y] slack_min] < $hold_margin} {
    dict set port_buffers $buffer [$buffer getMaster]
  }
}
set pending [dict keys $port_buffers]
foreach name $hold_cells {
  foreach buffer $pending {
    $buffer swapMaster [[ord::get_db] findMaster $name]
  }
  estimate_parasitics -placement
  set failing {}
  foreach buffer $pending {
    set output [get_pins [$buffer getName]/Y]
    if {[get_property $output slack_max] < $port_delay_setup_slack} {
      $buffer swapMaster [dict get $port_buffers $buffer]
      continue
    }
    dict set port_buffers $buffer [$buffer getMaster]
    if {[get_property $output slack_min] < $hold_margin} {
      lappend failing $buffer
    }
  }
  set pending $failing
}
estimate_parasitics -placement
set delayed [llength [lsearch -all -not -glob [lmap buffer [dict keys $port_buffers] { [$buffer getMaster] getName }] BUF*]]
puts "$delayed of [dict size $port_buffers] input port buffers short of hold made delay cells, [llength $pending] still short"

set_dont_use $hold_cells
repair_hold $hold_margin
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
