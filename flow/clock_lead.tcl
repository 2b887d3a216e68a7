# registers clocked at a set lead on the mean
# Each pattern of register_clock_leads, the first that matches, names registers on port paths and the time at SS
# by which they are clocked ahead of the mean arrival. Their clock pins leave their leaves, a leaf and lead at a
# time, for a buffer of their own fed from a free-running net nearer the root. A register behind a clock gate
# keeps its leaf, since a free net would bypass the gate.

# Wires take the same time at every corner and cells less at FF, so a feed chosen at SS alone can come late at FF,
# where the registers of input ports need hold. A lead is scaled to each corner's mean unless a pair gives it at SS
# and FF, and a feed and size are judged by their larger miss. The buffer may take any of lead_clock_buffers, whose
# threshold voltages slow down apart from SS to FF.
proc register_offset {pins targets} {
  set miss 0.0
  foreach {corner target} $targets {
    set total 0.0
    foreach iterm $pins {
      set total [expr {$total + [arrival $iterm $corner]}]
    }
    set offset [expr {$total / [llength $pins] - $target}]
    if {abs($offset) > abs($miss)} {
      set miss $offset
    }
  }
  return $miss
}

# a leaf keeps its load as the tree built it
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm QN] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set ::clock_tree_built 1
set free_leaves [lmap entry $tree { lindex $entry 0 }]
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set lead ""
  foreach {pattern value} $register_clock_leads {
    if {[string match $pattern $name]} {
      set lead $value
      break
    }
  }
  if {$lead eq ""} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net ni $free_leaves} {
    error "$name is clocked behind a gate and cannot take a lead"
  }
  dict lappend groups [list [$net getName] $lead] $iterm
}
if {![dict size $groups]} {
  error "no register matches register_clock_leads"
}

set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
set index 0
dict for {key pins} $groups {
  lassign $key leaf lead

  set lead_pair {}
  if {[llength $lead] == 2} {
    set lead_pair $lead
    lassign $lead lead fast_lead
  } else {
    set fast_lead [expr {$lead * [dict get $means fast] / [dict get $means slow]}]
  }
  set target [expr {[dict get $means slow] - $lead}]
  set targets [list slow $target fast [expr {[dict get $means fast] - $fast_lead}]]
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [lmap iterm $pins { get_pins [$iterm getName] }] \
    -buffer_name lead_clock_$index -net_name lead_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  lassign [center [$buffer getBBox]] x y

  # Feeds as for the memories: the nearest free nets that arrive 10 to 80 ps before the target. A pair of leads
  # may also take a regular threshold buffer between the feed and the group's buffer, and then feeds up to 120 ps
  # before the target, since a branch with more regular threshold delay comes later at SS for its place at FF.
  set stages [expr {[llength $lead_pair] ? [list {} {*}$lead_stage_buffers] : [list {}]}]
  set reach [expr {[llength $lead_pair] ? 120 : 80}]
  set feeds {}
  set nearest [lsort -real -index 0 [lmap entry $tree {
    lassign $entry feed feed_x feed_y feed_arrival
    list [expr {abs($feed_x - $x) + abs($feed_y - $y)}] $feed $feed_arrival
  }]]
  foreach entry $nearest {
    lassign $entry feed_distance feed feed_arrival
    if {[drives_registers $feed]} continue
    if {$feed_arrival >= $target - $reach && $feed_arrival <= $target - 10} {
      lappend feeds $feed
    }
    if {[llength $feeds] == 12} break
  }
  if {![llength $feeds]} {
    error "no free net of clk arrives 10 to $reach ps before [format %.1f $target] ps near $leaf"
  }
  set stage ""
  if {[llength $stages] > 1} {
    set stage [insert_buffer -buffer_cell [lindex $stages 1] -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name lead_stage_$index -net_name lead_stage_$index]
    set stage [$block findInst [get_full_name $stage]]
    set stage_net [[$stage findITerm Y] getNet]
  }
  set tree_buffers $::clock_buffers
  set ::clock_buffers $lead_clock_buffers
  set choice {}
  foreach feed $feeds {
    foreach stage_master $stages {
      $input disconnect
      if {$stage_master eq ""} {
        $input connect $feed
      } else {
        $input connect $stage_net
        [$stage findITerm A] disconnect
        [$stage findITerm A] connect $feed
        $stage swapMaster [[ord::get_db] findMaster $stage_master]
      }
      lassign [best_master $buffer [lindex $pins 0] [list register_offset $pins $targets]] master miss
      if {$choice eq "" || $miss < [lindex $choice 3]} {
        set choice [list $feed $stage_master $master $miss]
      }
    }
  }
  set ::clock_buffers $tree_buffers
  lassign $choice feed stage_master master
  $input disconnect
  if {$stage_master eq ""} {
    $input connect $feed
    if {$stage ne ""} {
      [$stage findITerm A] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
    }
  } else {
    $input connect $stage_net
    [$stage findITerm A] disconnect
    [$stage findITerm A] connect $feed
    $stage swapMaster [[ord::get_db] findMaster $stage_master]
  }
  $buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement

  # the stage can sit far from its feed, whose driver the slew passes sized before it came
  if {$stage_master ne ""} {
    set driver [driver $feed]
    set size [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
    while {[net_slew $feed] > $::clock_slew_target && $size >= 0 && $size < [llength $::clock_buffers] - 1} {
      incr size
      $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers $size]]
      estimate_parasitics -placement
    }
  }
  puts [format "%d registers of %s, %.0f and %.0f ps ahead: %s%s on %s, %.1f ps from the target at worst" [llength $pins] \
    $leaf $lead $fast_lead $master [expr {$stage_master eq "" ? "" : " after $stage_master"}] [$feed getName] \
    [register_offset $pins $targets]]
  incr index
}
