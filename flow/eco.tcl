# The base's routed database stands in the sibling folder of this revision's build folder.
set previous_stage ../[file tail $::env(BASE_BUILD_DIR)]/10_final
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_settings.tcl

# the base's own parasitics first, since the port budgets follow the tree
read_spef $build_dir/$previous_stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc timing_summary {} {
  set summary {}
  foreach {corner kind} {slow max fast min slow min} {
    lappend summary [format "%s %s %.1f" $corner $kind [worst_slack -$kind -corner $corner]]
  }
  return $summary
}

# timing of the base
set base_timing [timing_summary]
puts "base: [join $base_timing {, }]"

# the base as it stands, fill aside
proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set base_cells [placement]
set macro_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# frozen clock tree
# Its cells and nets, from each clock port through buffers, inverters and clock gates, are dont_touch for the
# repairs.
proc clock_network {} {
  set cells {}
  set nets {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend queue [[$::block findBTerm [get_full_name $source]] getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set cells [$inst getName] $inst
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  list $cells $nets
}
lassign [clock_network] clock_cells clock_nets
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 1
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
puts "clock tree: [dict size $clock_cells] cells, [dict size $clock_nets] nets"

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

proc touched_nets {before} {
  set nets {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets [$::block findNet $name]
    }
  }
  return $nets
}

set signatures [net_signatures]
global_route -start_incremental

# functional patch
# The changes are the recipe's edit of the base's synthesized netlist, found and proved in the base's routed one
# (flow/eco_netlist.py): the nets of the new logic in the order they are built, new registers, and the pins of
# registers and gates whose signal changes.
set changes {}
set channel [open $build_dir/eco/changes.tcl]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend changes $line
  }
}
close $channel

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  if {![llength $points]} {
    error "no points to take the mean of"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tied {net} {
  set source [driver $net]
  expr {$net ne "NULL" && $source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]}
}

# the port behind a clock pin, through the tree's buffers
proc clock_root {net} {
  while {[$net getBTermCount] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# names as the database keeps those that synthesis wrote with bus brackets
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc function_of {master} {
  regsub {x[p0-9]+f?(_ASAP7_75t_[A-Z]+)?$} $master ""
}

# whether a flop's output feeds the scan chain alone, through hold buffers or not
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} continue
    return 0
  }
  return 1
}

# Spares: gates whose inputs are all tied and whose output drives nothing, and scan flops whose data is tied and
# whose output only feeds the chain.
set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set inputs 0
  set tied_inputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      incr tied_inputs [tied [$iterm getNet]]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[[$iterm getNet] getITermCount] - 1 + [[$iterm getNet] getBTermCount]}]
    }
  }
  if {[string match SDFH* [$master getName]]} {
    if {[tied [[$inst findITerm D] getNet]] && [scan_only [[$inst findITerm QN] getNet]]} {
      lappend spare_flops $inst
    }
  } elseif {$inputs > 0 && $inputs == $tied_inputs && $loads == 0} {
    dict lappend spare_gates [function_of [$master getName]] $inst
  }
}
puts "spares: [llength $spare_flops] flops, [join [lmap {kind cells} $spare_gates { format "%d %s" [llength $cells] $kind }] {, }]"

set added_cells {}
set used_spares {}
set dead_nets {}
set count 0

proc new_net {} {
  incr ::count
  odb::dbNet_create $::block eco_net_$::count
}

# move a pin to another net, keeping the old one for the sweep
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::dead_nets [$old getName]
  }
  $iterm connect $net
}

# a gate of the patch, on a spare of its function where one stands near its inputs
proc place_gate {master_name inputs target} {
  set kind [function_of $master_name]
  set best {}
  if {[dict exists $::spare_gates $kind]} {
    foreach spare [dict get $::spare_gates $kind] {
      set reach [distance [center $spare] $target]
      if {$reach <= $::spare_reach * $::dbu && ($best eq "" || $reach < [lindex $best 1])} {
        set best [list $spare $reach]
      }
    }
  }
  if {$best ne ""} {
    set inst [lindex $best 0]
    dict set ::spare_gates $kind [lsearch -all -inline -not -exact [dict get $::spare_gates $kind] $inst]
    $inst setDoNotTouch 0
    lappend ::used_spares [$inst getName]
  } else {
    incr ::count
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] eco_$::count]
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    lappend ::added_cells [$inst getName]
  }
  dict for {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  return $inst
}

# where the loads and drivers of a list of nets stand
proc nets_center {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
  }
  if {![llength $points]} {
    return [center [lindex [$::block getInsts] 0]]
  }
  mean_point $points
}

# nets that the patch reads, as the layout has them: a port behind its buffer, a register or memory output
proc layout_net {kind words} {
  switch $kind {
    port {
      set net [[$::block findBTerm [lindex $words 0]] getNet]
      if {[$net getITermCount] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
          set net [[$load findITerm Y] getNet]
        }
      }
      return $net
    }
    register - macro {
      lassign $words name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no $kind $name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
      }
      return [$iterm getNet]
    }
    base {
      set net [$::block findNet [lindex $words 0]]
      if {$net eq "NULL"} {
        error "the layout has no net [lindex $words 0]"
      }
      return $net
    }
  }
  error "unknown kind $kind"
}

# leaves of the clock tree: nets reached from a port through buffers that clock scan flops
proc clock_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# new registers: on a spare flop of their clock, else on a new flop that hangs on the nearest free-running leaf of
# that clock and goes into the scan chain ahead of the nearest flop on that leaf
set new_registers {}
foreach line $changes {
  if {[lindex $line 0] ne "register"} continue
  lassign $line - name master clock data
  set module [regsub {\.[^.]*$} $name ""]
  set points {}
  foreach inst [$block getInsts] {
    if {[string first $module. [$inst getName]] == 0} {
      lappend points [center $inst]
    }
  }
  set target [mean_point $points]
  set best {}
  foreach spare $spare_flops {
    if {[clock_root [[$spare findITerm CLK] getNet]] ne $clock} continue
    set reach [distance [center $spare] $target]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $spare $reach]
    }
  }
  if {$best ne ""} {
    set flop [lindex $best 0]
    set spare_flops [lsearch -all -inline -not -exact $spare_flops $flop]
    lappend used_spares [$flop getName]
    $flop rename [database_name $name]
    puts "register $name on spare flop [lindex $used_spares end]"
  } else {
    set flop [odb::dbInst_create $block [$db findMaster [regsub {^DFFHQN} $master SDFH]] [database_name $name]]
    $flop setLocation {*}$target
    $flop setPlacementStatus PLACED
    lappend added_cells $name
    set best {}
    foreach leaf [clock_leaves $clock] {
      lassign $leaf net flops
      foreach other $flops {
        set reach [distance [center $other] $target]
        if {$best eq "" || $reach < [lindex $best 1]} {
          set best [list $net $other $reach]
        }
      }
    }
    if {$best eq ""} {
      error "$clock has no leaf for $name"
    }
    lassign $best leaf next
    $leaf setDoNotTouch 0
    [$flop findITerm CLK] connect $leaf
    $leaf setDoNotTouch 1
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    set scan_in [$next findITerm SI]
    set chain [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $chain
    set link [new_net]
    [$flop findITerm QN] connect $link
    $scan_in connect $link
    $flop setLocation {*}[center $next]
    puts "register $name on a new flop, on [$leaf getName] and ahead of [$next getName] in its chain"
  }
  dict set new_registers $name [list $flop $data]
}

# the new logic, each net after those it reads
set layout_nets {}
foreach line $changes {
  if {[lindex $line 0] ne "net"} continue
  lassign $line - name kind
  set words [lrange $line 3 end]
  switch $kind {
    gate {
      lassign $words master pin pins
      set inputs {}
      foreach {input net} $pins {
        dict set inputs $input [dict get $layout_nets $net]
      }
      set inst [place_gate $master $inputs [nets_center [dict values $inputs]]]
      set output [$inst findITerm $pin]
      if {[$output getNet] ne "NULL"} {
        set old [$output getNet]
        $output disconnect
        lappend dead_nets [$old getName]
      }
      set net [new_net]
      $output connect $net
    }
    inverse {
      lassign $words base master
      set input [layout_net base [list $base]]
      set inst [place_gate $master [dict create A $input] [nets_center [list $input]]]
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set old [$output getNet]
        $output disconnect
        lappend dead_nets [$old getName]
      }
      set net [new_net]
      $output connect $net
    }
    default {
      set net [layout_net $kind $words]
    }
  }
  dict set layout_nets $name $net
}

# data of the new registers
dict for {name entry} $new_registers {
  lassign $entry flop data
  reconnect [$flop findITerm D] [dict get $layout_nets $data]
}

# pins whose signal changes
set rewired 0
foreach line $changes {
  if {[lindex $line 0] ne "endpoint"} continue
  lassign $line - kind name pin net
  set net [dict get $layout_nets $net]
  if {$kind eq "port"} {
    set port_net [[$block findBTerm $name] getNet]
    set source [driver $port_net]
    if {$source eq "NULL" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
      error "output $name has no buffer"
    }
    reconnect [[$source getInst] findITerm A] $net
  } else {
    reconnect [[$block findInst $name] findITerm $pin] $net
  }
  incr rewired
}

# dead logic: cells whose outputs drive nothing any more, back to registers, memories, ports and spares
set swept 0
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getBTermCount] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set source [driver $net]
  if {$source eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $master] || [dict exists $clock_cells [$inst getName]]} continue
  if {[$inst isDoNotTouch]} {
    if {![regexp {^TIE} $master]} continue
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
}
connect_supplies
puts "patch: $rewired pins rewired, [dict size $new_registers] registers, [llength $added_cells] new cells, \
[llength $used_spares] spares used, $swept dead cells removed"

# Only the cells of the patch move: every other cell is locked while the rows are legalized.
proc legalize {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getPlacementStatus] eq "PLACED" && \
        [lrange [dict get $::base_cells $name] 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]] && \
        [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend statuses $inst
    }
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
}
legalize

# wires of the touched nets go, and the router lays them again
proc route_touched {} {
  set touched [touched_nets $::signatures]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted [$net getName] 1
  }
  puts "[llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::reports/11_eco_congestion.rpt
  detailed_route -output_drc $::reports/11_eco_route_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer $::top_signal_layer -verbose 1
  set ::violations 0
  if {[file exists $::reports/11_eco_route_drc.rpt]} {
    set channel [open $::reports/11_eco_route_drc.rpt]
    set ::violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "router violations: $::violations"
  set ::signatures [net_signatures]
}
set rerouted {}
route_touched

# repair on extracted wires, a round at a time
# The repairs leave the clock tree and every unchanged cell's place alone.
for {set round 1} {1} {incr round} {
  extract_layout eco_round_$round
  set timing [timing_summary]
  puts "round $round: [join $timing {, }]"
  set setup [lindex $timing 0 2]
  set hold [expr {min([lindex $timing 1 2], [lindex $timing 2 2])}]
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} break
  if {$round > $eco_rounds} {
    if {$setup < 0 || $hold < 0} {
      error "after $eco_rounds rounds: [join $timing {, }]"
    }
    break
  }
  global_route -start_incremental
  set before [dict keys [placement]]
  repair_design
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  }
  if {$hold < $eco_hold_margin} {
    repair_hold $eco_hold_margin
  }
  foreach name [dict keys [placement]] {
    if {$name ni $before && ![dict exists $base_cells $name]} {
      lappend added_cells $name
    }
  }
  legalize
  route_touched
}

# fill and supplies
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 0
}
dict for {name net} $clock_nets {
  if {[$block findNet $name] ne "NULL"} {
    $net setDoNotTouch 0
  }
}
filler_placement $fill_cells
connect_supplies
check_supplies
check_placement -verbose

# what changed against the base
set final_cells [placement]
set added 0
set moved 0
set resized 0
dict for {name entry} $final_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  set old [dict get $base_cells $name]
  if {[lrange $old 1 3] ne [lrange $entry 1 3]} {
    incr moved
  }
  if {[lindex $old 0] ne [lindex $entry 0]} {
    incr resized
  }
}
set removed [llength [lmap name [dict keys $base_cells] { if {![dict exists $final_cells $name]} { set name } else continue }]]
set frozen_faults {}
dict for {name place} $macro_places {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend frozen_faults "memory $name moved"
  }
}
set summary [list \
  "instances added $added, removed $removed, moved $moved, resized $resized" \
  "spare cells used [llength $used_spares]" \
  "nets rerouted [dict size $rerouted]" \
  "router violations $violations" \
  "base timing: [join $base_timing {, }]" \
  "eco timing: [join $timing {, }]"]
puts [join $summary \n]
set channel [open $reports/11_eco_summary.rpt w]
puts $channel [join $summary \n]
close $channel

# The layout is written before the final extraction, as in the base flow.
write_stage 10_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/10_final.v

extract_layout 10_final
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/10_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/10_final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 1 >> $reports/10_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_limits.rpt
report_design_area

if {[llength $frozen_faults]} {
  error [join $frozen_faults {; }]
}
if {$violations} {
  error "the router left $violations violations, listed in $reports/11_eco_route_drc.rpt"
}
