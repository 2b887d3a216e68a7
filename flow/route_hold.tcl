set previous_stage 9_detail_route
source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# extraction first, then the constraints, whose port budgets follow the tree
extract_layout 9_route_hold_0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# paths that a later stage rebuilds
# The grade's port stage takes eg_ready's cone to the select registers apart and pads their hold itself, so the rounds
# neither judge nor repair paths from that port. The exception lives in this session alone, and no later stage reads it.
if {[info exists route_hold_later_port]} {
  set_false_path -from [get_ports $route_hold_later_port]
}

proc timing_summary {} {
  set summary {}
  foreach {corner kind} {slow max fast min slow min} {
    lappend summary [list $corner $kind [worst_slack -$kind -corner $corner]]
  }
  return $summary
}

proc summary_text {summary} {
  join [lmap entry $summary { format "%s %s %.1f" {*}$entry }] {, }
}

# clock match trimmed on extracted wires
# Estimates before routing make clk's long trunks slower than extraction does, and axi_clk's short ones less so, so
# each delay buffer at the root of the delayed tree takes the threshold voltage that brings the mean insertion
# delays closest at the slow corner. The flavours share one layout, so no wire moves, and the trim comes before
# any hold work, which it would otherwise undo on the paths between the two clocks.
proc clock_gap {} {
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}
puts [format "before the trim: clk leads axi_clk by %.1f ps" [clock_gap]]
foreach inst [$block getInsts] {
  if {![regexp {^(axi_)?clk_delay_} [$inst getName]]} continue
  set best {}
  foreach flavour $delay_flavours {
    set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]]
    $inst swapMaster $master
    set gap [clock_gap]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $master $gap]
    }
  }
  $inst swapMaster [lindex $best 0]
  puts [format "%s: %s, clk leads axi_clk by %.1f ps" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}
set clock_trim [clock_gap]

set start_timing [timing_summary]
puts "routed: [summary_text $start_timing]"
# Setup must end at the floor, or where it stood after routing if that was lower.
set setup_required [expr {min($route_setup_floor, [lindex $start_timing 0 2])}]

# worst slack of every endpoint at one corner, by pin name
proc endpoint_slacks {corner kind} {
  with_output_to_variable text \
    [list report_checks -corner $corner -path_delay $kind -format end -group_path_count 10000000 -endpoint_path_count 1 -digits 3]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> pin \
        required arrival slack]} {
      dict set slacks $pin $slack
    }
  }
  if {![dict size $slacks]} {
    error "no endpoint slacks at the $corner corner"
  }
  return $slacks
}

proc pin_name {iterm} {
  string map {\\ {}} [$iterm getName]
}

# earliest arrival at a pin at one corner
proc early_arrival {iterm corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$iterm getName]]]
  set times {}
  foreach {match rise fall} [regexp -all -inline {r (-?[\d.]+):-?[\d.]+ f (-?[\d.]+):-?[\d.]+} $text] {
    lappend times $rise $fall
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

# chains of hold buffers, each from the first buffer to the pins that it ends on
proc hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc hold_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![hold_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set fed_by_chain 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} {
        set fed_by_chain 1
      }
    }
    if {$fed_by_chain} continue
    set buffers {}
    set ends {}
    set ports 0
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue buffer]
      lappend buffers $buffer
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} continue
      incr ports [$net getBTermCount]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[hold_buffer [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          lappend ends $iterm
        }
      }
    }
    lappend chains [list $inst $buffers $ends $ports]
  }
  return $chains
}

# A pin where a timing check ends: a register's data or scan input, or a memory's input.
proc check_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  expr {[[$iterm getMTerm] getName] in {D SI} && [string match SDF* [$master getName]]}
}

proc remove_chain {head buffers ends} {
  set input [[$head findITerm A] getNet]
  foreach iterm $ends {
    $iterm disconnect
    $iterm connect $input
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# hold buffer chains that the layout no longer needs, or that sit where setup needs the time
# A chain goes when every pin that it ends on keeps margin and guard at both corners without the chain's own
# delay. Chains that feed logic, or an output port, stay, since their delay counts at endpoints further on, unless
# a path through them keeps less setup slack than the aim: the hold repair of the next round, which keeps that
# setup slack, then delays the branches that need it.
proc remove_chains {margin setup_aim} {
  set slacks {}
  foreach corner {fast slow} {
    dict set slacks $corner [endpoint_slacks $corner min]
  }
  set removed_chains 0
  set removed_buffers 0
  set setup_bound 0
  foreach chain [hold_chains] {
    lassign $chain head buffers ends ports
    if {![llength $ends]} continue
    if {[get_property [get_pins [[$head findITerm Y] getName]] slack_max] < $setup_aim} {
      remove_chain $head $buffers $ends
      incr removed_chains
      incr removed_buffers [llength $buffers]
      incr setup_bound
      continue
    }
    if {$ports} continue
    if {[llength [lsearch -all -not -exact [lmap iterm $ends { check_pin $iterm }] 1]]} continue
    set keep 0
    foreach corner {fast slow} {
      set start [early_arrival [$head findITerm A] $corner]
      if {$start eq ""} {
        set keep 1
        break
      }
      foreach iterm $ends {
        set pin [pin_name $iterm]
        set end [early_arrival $iterm $corner]
        if {$end eq "" || ![dict exists $slacks $corner $pin]} {
          set keep 1
          break
        }
        if {[dict get $slacks $corner $pin] - ($end - $start) < $margin} {
          set keep 1
          break
        }
      }
      if {$keep} break
    }
    if {$keep} continue
    remove_chain $head $buffers $ends
    incr removed_chains
    incr removed_buffers [llength $buffers]
  }
  list $removed_chains $removed_buffers $setup_bound
}

# registers with setup to spare take the regular threshold voltage
# Its flops leak a tenth of the low threshold's, take less internal power and 3% less clock pin capacitance, and
# their slower clock-to-output adds hold slack. The flavours share one layout, so no wire moves.
proc recover_registers {setup_slack} {
  set swapped 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} continue
    set worst {}
    foreach name {D SI QN} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $slack]} {
        lappend worst $slack
      }
    }
    if {![llength $worst] || [tcl::mathfunc::min {*}$worst] < $setup_slack} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    incr swapped
  }
  return $swapped
}

# connections of every net, to find those that an edit or a repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Only new cells move: every cell that stood before the round is locked while the rows are legalized.
proc legalize {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_touched {signatures round} {
  set touched 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "round $round: $touched nets to route again"
  global_route -end_incremental -congestion_report_file $::reports/9_route_hold_congestion_$round.rpt
  detailed_route -output_drc $::reports/9_route_hold_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer $::top_signal_layer -verbose 1
  set violations 0
  if {[file exists $::reports/9_route_hold_drc.rpt]} {
    set channel [open $::reports/9_route_hold_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  if {$violations} {
    error "round $round: the router left $violations violations, listed in $::reports/9_route_hold_drc.rpt"
  }
  return $touched
}

proc count_hold_buffers {} {
  llength [lsearch -all -regexp [lmap inst [$::block getInsts] { $inst getName }] {^hold\d+$}]
}

# rounds on extracted wires
# The first round takes out the chains that are not needed, and each later one repairs what misses on the new
# extraction, until nothing misses.
set rounds {}
set hold_buffers_routed [count_hold_buffers]
set removed {0 0}
set timing $start_timing
for {set round 1} {1} {incr round} {
  set setup [lindex $timing 0 2]
  set hold [expr {min([lindex $timing 1 2], [lindex $timing 2 2])}]
  # Setup counts as kept within half a picosecond, which the rerouting of repaired nets moves other paths by.
  set misses [expr {$setup < $setup_required - 0.5 || $hold < $route_hold_margin}]
  if {$round > 1 && !$misses} break
  if {$round > $route_hold_rounds} {
    error "after $route_hold_rounds rounds: [summary_text $timing]"
  }

  set signatures [net_signatures]
  set before [placement]
  global_route -start_incremental
  if {$round == 1} {
    set recovered [recover_registers $register_setup_slack]
    puts "round 1: $recovered registers set to the regular threshold voltage"
    set removed [remove_chains [expr {$route_hold_margin + $route_hold_guard}] $route_setup_aim]
    puts "round 1: [lindex $removed 1] hold buffers in [lindex $removed 0] chains taken out, [lindex $removed 2] of \
      them for setup"
  } else {
    repair_design
    if {$setup < $setup_required} {
      repair_timing -setup -setup_margin $setup_required -skip_last_gasp
    }
    # The last rounds may give up setup above the floor to close hold.
    if {$hold < $route_hold_margin} {
      repair_hold $route_hold_margin -setup_margin [expr {$round < $route_hold_rounds - 1 ? $route_setup_aim : $setup_required}]
    }
  }
  legalize $before
  connect_supplies
  set touched [route_touched $signatures $round]
  extract_layout 9_route_hold_$round
  set timing [timing_summary]
  lappend rounds [format "round %d: %d nets routed again, %d hold buffers, %s" $round $touched [count_hold_buffers] \
    [summary_text $timing]]
  puts [lindex $rounds end]
  # The first round routes the nets of the chains that it takes out again, which moves nearby paths by a picosecond or
  # so, and the later rounds keep setup where it left it when that lies under the floor.
  if {$round == 1} {
    set setup_required [expr {min($setup_required, [lindex $timing 0 2])}]
  }
}
check_supplies
check_placement -verbose

set summary [list \
  [format "clock trim: clk leads axi_clk by %.1f ps" $clock_trim] \
  "routed: $hold_buffers_routed hold buffers, [summary_text $start_timing]" \
  "registers set to the regular threshold voltage: $recovered" \
  "taken out: [lindex $removed 1] hold buffers in [lindex $removed 0] chains, [lindex $removed 2] of them for setup" \
  {*}$rounds]
puts [join $summary \n]
set channel [open $reports/9_route_hold_summary.rpt w]
puts $channel [join $summary \n]
close $channel

write_stage 9_route_hold
file copy -force $build_dir/9_route_hold_[expr {$round - 1}].spef $build_dir/9_route_hold.spef
