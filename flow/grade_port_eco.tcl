# eg_ready must reach the select registers within about 100 to 120 ps at SS and no sooner than 35 to 50 ps at FF, so
# a path fits only if it is 2.2 to 2.6 times slower at SS than at FF, which the hold rounds' gates and delay cells
# are not. The select inputs are therefore built again here, from the function that the old logic computes.

set previous_stage 9_route_hold
source [file join [file dirname [info script]] common.tcl]

# settings
set capture_port eg_ready
# ps of hold at FF that pads aim at on the flow's extraction, and below which a later round adds more (sign-off
# reads these paths within 1 ps and wants 2.7 ps)
set capture_hold_target 4.0
set capture_hold_floor 3.5
# data inputs within this distance (um) share their gate; with a gate each (0), the gates' output edges are the
# sharper and the paths read 2 to 5 ps more setup and hold together than with a gate for each group within 10 um
set capture_group_span 0.0
# A buffer at the port keeps the port's own net short. The gates take the port on their B pin, the exclusive-ORs
# take the gate there: of the two pins, B's worst arc at SS is the nearer to its best at FF.
set capture_port_buffer BUFx12f
set capture_gates {NOR2x2 NAND2x2 AND2x2 OR2x2}
set capture_xors {XOR2x2 XNOR2x2}
set capture_inverter INVx2
set capture_flavour ASAP7_75t_SL
# SLVT pads and the hold at FF that each adds before a data input, in ps, a little under what the extraction reads;
# a data input takes the smallest that covers its need, and the largest as often as it needs beyond that
set capture_pads {BUFx2 8.6 BUFx4 12.4 HB2xp67 15.2 HB3xp67 20.5 HB4xp67 26.0}
set capture_rounds 4
# setup at SS that a pad costs for each ps of hold at FF that it adds, to weigh the clock buffers' choices
set capture_pad_ratio 2.0
set capture_clock_flavours {ASAP7_75t_SL ASAP7_75t_L ASAP7_75t_R}

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc master {name} {
  set found [[ord::get_db] findMaster ${name}_$::capture_flavour]
  if {$found eq "NULL"} {
    error "no cell ${name}_$::capture_flavour"
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }
}

# the port's forward cone: combinational cells up to register data inputs
proc port_cone {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set cells {}
  set ends {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [lsearch -all -not -exact [lmap b [$net getBTerms] { $b getName }] $port]]} {
      error "$port reaches output port of net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell]} {
        if {[[$iterm getMTerm] getName] ne "D"} {
          error "$port reaches [$iterm getName], not a data input"
        }
        lappend ends $iterm
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* $cell]} {
        error "$port reaches [$iterm getName]"
      }
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      lappend queue [[output_iterm $inst] getNet]
    }
  }
  list $cells $ends
}

# a cell's output function as a Tcl expression over v(PIN)
proc function_expression {cell pin} {
  set text [get_property [lindex [get_lib_pins */$cell/$pin] 0] function]
  if {$text eq ""} {
    error "$cell/$pin has no function"
  }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
  string map {* " && " + " || "} $text
}

# the value of a net for one assignment of the port and the side nets
proc net_value {net cells values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $cells [[$driver getInst] getName]]} {
    error "net $name is neither a side input nor driven from the cone"
  }
  set inst [$driver getInst]
  array set v {}
  foreach iterm [input_iterms $inst] {
    set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $cells $values]
  }
  expr [function_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]] ? 1 : 0
}

# the nets that the cone up to one data input reads beside the port
proc side_nets {iterm cells port_net} {
  set sides {}
  set queue [list [$iterm getNet]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $port_net || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $cells [[$driver getInst] getName]]} {
      foreach input [input_iterms [$driver getInst]] {
        lappend queue [$input getNet]
      }
    } else {
      dict set sides [$net getName] $net
    }
  }
  return $sides
}

# truth table of a data input over the port (first) and the side nets, as a list of bits
proc truth_table {iterm cells port_net sides} {
  set names [concat [list [$port_net getName]] [dict keys $sides]]
  set bits {}
  for {set row 0} {$row < (1 << [llength $names])} {incr row} {
    set values {}
    set index 0
    foreach name $names {
      dict set values $name [expr {($row >> $index) & 1}]
      incr index
    }
    lappend bits [net_value [$iterm getNet] $cells $values]
  }
  return $bits
}

proc gate_value {gate a b} {
  switch -glob $gate {
    NOR2* { expr {!($a || $b)} }
    NAND2* { expr {!($a && $b)} }
    AND2* { expr {$a && $b} }
    OR2* { expr {$a || $b} }
  }
}

# the form g(port, s1 ^ inv) ^ s2 ^ xnor of a data input: {gate s1 inv xor s2}
proc capture_form {table port_net sides} {
  set names [concat [list [$port_net getName]] [dict keys $sides]]
  foreach gate $::capture_gates {
    foreach inv {0 1} {
      foreach s1 [dict keys $sides] {
        foreach s2 [dict keys $sides] {
          foreach xor $::capture_xors {
            set match 1
            for {set row 0} {$row < [llength $table]} {incr row} {
              set value {}
              set index 0
              foreach name $names {
                dict set value $name [expr {($row >> $index) & 1}]
                incr index
              }
              set g [gate_value $gate [dict get $value [$port_net getName]] [expr {[dict get $value $s1] ^ $inv}]]
              set d [expr {$g ^ [dict get $value $s2] ^ [string match XNOR* $xor]}]
              if {$d != [lindex $table $row]} {
                set match 0
                break
              }
            }
            if {$match} {
              return [list $gate $s1 $inv $xor $s2]
            }
          }
        }
      }
    }
  }
  return {}
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# nets are named apart from the cells, since a parasitics file names a net's nodes NET:N and a cell's pins CELL:PIN
set net_count 0
proc new_net {kind} {
  set net [odb::dbNet_create $::block ${::capture_port}_${kind}_net$::net_count]
  incr ::net_count
  $net setSigType SIGNAL
  return $net
}

set eco_count 0
proc new_inst {cell prefix x y} {
  set name ${prefix}_$::capture_port$::eco_count
  incr ::eco_count
  set inst [odb::dbInst_create $::block [master $cell] $name]
  place_near $inst $x $y
  return $inst
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# worst slack of one pin at one corner
proc pin_slack {iterm corner kind} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $kind -to [get_pins [$iterm getName]] \
    -format end -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> \
        pin required arrival slack]} {
      return $slack
    }
  }
  error "no $kind slack at [$iterm getName] at the $corner corner"
}

proc end_report {ends} {
  set lines {}
  foreach iterm $ends {
    lappend lines [format "%-36s setup SS %7.1f  hold FF %6.1f  hold SS %6.1f" [string map {\\ {}} [$iterm getName]] \
      [pin_slack $iterm slow max] [pin_slack $iterm fast min] [pin_slack $iterm slow min]]
  }
  return $lines
}

# routing of what changed, as the hold rounds do it
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc legalize_new {before} {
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

proc route_changes {signatures round} {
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
  global_route -end_incremental -congestion_report_file $::reports/9_port_eco_congestion_$round.rpt
  detailed_route -output_drc $::reports/9_port_eco_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer $::top_signal_layer -verbose 1
  set violations 0
  if {[file exists $::reports/9_port_eco_drc.rpt]} {
    set channel [open $::reports/9_port_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  if {$violations} {
    error "round $round: the router left $violations violations, listed in $::reports/9_port_eco_drc.rpt"
  }
  return $touched
}

proc inst_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# timing before
extract_layout 9_port_eco_0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

lassign [port_cone $capture_port] cells ends
if {![llength $ends]} {
  error "$capture_port reaches no register"
}
set port_net [[$block findBTerm $capture_port] getNet]
set summary [list "before: [dict size $cells] cells between $capture_port and [llength $ends] data inputs"]
lappend summary {*}[end_report $ends]

# the form of each data input
set forms {}
foreach iterm $ends {
  set sides [side_nets $iterm $cells $port_net]
  set form [capture_form [truth_table $iterm $cells $port_net $sides] $port_net $sides]
  if {![llength $form]} {
    error "[$iterm getName] is no two-input gate of $capture_port and a side net, then an exclusive-OR with a side net"
  }
  lappend forms $iterm $form
}

# groups of data inputs that share a gate: same gate and side net, within the span of the group's first input
set groups {}
foreach {iterm form} $forms {
  lassign $form gate s1 inv
  lassign [[$iterm getInst] getLocation] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] key x0 y0 members
    if {$key eq [list $gate $s1 $inv] && abs($x - $x0) + abs($y - $y0) <= $capture_group_span * $dbu} {
      lset groups $index 3 [concat $members [list $iterm]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list [list $gate $s1 $inv] $x $y [list $iterm]]
  }
}

# the new logic; the old cone goes once no data input reads it
set before [inst_names]
set signatures [net_signatures]
global_route -start_incremental
set form_of [dict create {*}$forms]
set pin_box [[$block findBTerm $capture_port] getBBox]
set px [$pin_box xMin]
set py [$pin_box yMin]
set core [$block getCoreArea]
set port_buffer [new_inst $capture_port_buffer capture_port \
  [expr {min(max($px, [$core xMin]), [$core xMax] - 2 * $dbu)}] [expr {min(max($py, [$core yMin]), [$core yMax] - $dbu)}]]
attach $port_buffer A $port_net
set ready_net [new_net buffered]
attach $port_buffer Y $ready_net
foreach group $groups {
  lassign $group key x0 y0 members
  lassign $key gate s1 inv
  set xs [lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set side [$block findNet $s1]
  if {$inv} {
    set inverter [new_inst $capture_inverter capture_inv $x $y]
    attach $inverter A $side
    set side [new_net inverted]
    attach $inverter Y $side
  }
  set g [new_inst $gate capture_gate $x $y]
  attach $g B $ready_net
  attach $g A $side
  set g_net [new_net gated]
  attach $g Y $g_net
  foreach iterm $members {
    lassign [dict get $form_of $iterm] - - - xor s2
    lassign [[$iterm getInst] getLocation] xi yi
    set x_inst [new_inst $xor capture_xor $xi $yi]
    attach $x_inst B $g_net
    attach $x_inst A [$block findNet $s2]
    set d_net [new_net data]
    attach $x_inst Y $d_net
    $iterm disconnect
    $iterm connect $d_net
  }
}
foreach {name inst} $cells {
  set output [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0} {
    odb::dbNet_destroy $output
  }
}
legalize_new $before
connect_supplies
set touched [route_changes $signatures 1]
extract_layout 9_port_eco_1
lappend summary "round 1: [llength $groups] gates and [llength $ends] exclusive-ORs in place of [dict size $cells] cells, \
$touched nets routed again"
lappend summary {*}[end_report $ends]
puts [join $summary \n]

# the clock buffers that feed only these registers: from each register's clock pin up through buffers whose
# output reaches nothing else, two at most
proc exclusive_clock_buffers {ends} {
  set flops [lmap iterm $ends { [$iterm getInst] getName }]
  set branches {}
  foreach iterm $ends {
    set chain {}
    set net [[[$iterm getInst] findITerm CLK] getNet]
    while {[llength $chain] < 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { [$load getInst] getName } else continue }]
      set own [concat $flops [lmap buffer $chain { $buffer getName }]]
      set foreign 0
      foreach load $loads {
        if {[lsearch -exact $own $load] < 0} {
          set foreign 1
        }
      }
      if {$foreign} break
      set inst [$driver getInst]
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {![llength $chain]} continue
    set top [[lindex $chain end] getName]
    dict lappend branches $top {*}[lmap buffer $chain { $buffer getName }]
  }
  dict map {top names} $branches { lsort -unique $names }
}

proc flavour_master {inst flavour} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _$flavour name
  [ord::get_db] findMaster $name
}

# worst slack of the paths that start at a register's clock pin
proc launch_slack {inst corner kind} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $kind \
    -from [get_pins [[$inst findITerm CLK] getName]] -format end -digits 3]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> \
        pin required arrival slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "no $kind path from [$inst getName] at the $corner corner"
  }
  return $worst
}

# pads that cover a need of hold at FF, from the menu
proc pads_for {need} {
  set chosen {}
  set largest [lindex $::capture_pads end-1]
  set reach [lindex $::capture_pads end]
  while {$need > $reach} {
    lappend chosen $largest
    set need [expr {$need - $reach}]
  }
  foreach {cell delay} $::capture_pads {
    if {$delay >= $need} {
      lappend chosen $cell
      break
    }
  }
  return $chosen
}

# setup at SS that a data input keeps once the pads from the menu have given it the target hold at FF
proc projected_setup {iterm} {
  set need [expr {$::capture_hold_target - [pin_slack $iterm fast min]}]
  set padded 0.0
  if {$need > 0} {
    foreach cell [pads_for $need] {
      set padded [expr {$padded + [dict get $::capture_pads $cell]}]
    }
  }
  expr {[pin_slack $iterm slow max] - $::capture_pad_ratio * $padded}
}

proc clock_driver {iterm} {
  [[[[[$iterm getInst] findITerm CLK] getNet] getFirstOutput] getInst] getName
}

set clock_choices {}
dict for {top names} [exclusive_clock_buffers $ends] {
  set buffers [lmap name $names { $block findInst $name }]
  set members [lmap iterm $ends { if {[lsearch -exact $names [clock_driver $iterm]] >= 0} { set iterm } else continue }]
  set flops [lmap iterm $members { $iterm getInst }]
  set original [lmap buffer $buffers { $buffer getMaster }]
  set launch_setup [tcl::mathfunc::min {*}[lmap flop $flops { launch_slack $flop slow max }]]
  set launch_hold [tcl::mathfunc::min {*}[lmap flop $flops { launch_slack $flop fast min }]]
  # every combination of flavours
  set combinations {{}}
  foreach buffer $buffers {
    set next {}
    foreach combination $combinations {
      foreach flavour $capture_clock_flavours {
        if {[flavour_master $buffer $flavour] ne "NULL"} {
          lappend next [concat $combination [list $flavour]]
        }
      }
    }
    set combinations $next
  }
  set best {}
  foreach combination $combinations {
    foreach buffer $buffers flavour $combination {
      $buffer swapMaster [flavour_master $buffer $flavour]
    }
    set score [tcl::mathfunc::min {*}[lmap iterm $members { projected_setup $iterm }]]
    set launched [tcl::mathfunc::min {*}[lmap flop $flops { launch_slack $flop slow max }]]
    set held [tcl::mathfunc::min {*}[lmap flop $flops { launch_slack $flop fast min }]]
    if {$launched < $launch_setup - 0.5 || $held < min($launch_hold, $capture_hold_target)} continue
    if {$best eq "" || $score > [lindex $best 1]} {
      set best [list $combination $score]
    }
  }
  if {$best eq ""} {
    set combination [lmap master $original { regsub {^.*_(ASAP7_75t_[A-Z]+)$} [$master getName] {\1} }]
  } else {
    set combination [lindex $best 0]
  }
  foreach buffer $buffers flavour $combination {
    $buffer swapMaster [flavour_master $buffer $flavour]
  }
  lappend clock_choices "[join [lmap buffer $buffers { [$buffer getMaster] getName }] {, }] for [llength $members] registers"
}
lappend summary "clock buffers: [join $clock_choices {; }]"
lappend summary {*}[end_report $ends]
puts [join [lrange $summary end-[llength $ends] end] \n]

# pads before each data input, until hold at FF reaches the target
set pads 0
for {set round 2} {1} {incr round} {
  set short {}
  foreach iterm $ends {
    set hold [pin_slack $iterm fast min]
    if {$hold < ($round == 2 ? $capture_hold_target : $capture_hold_floor)} {
      lappend short $iterm [pads_for [expr {$capture_hold_target - $hold}]]
    }
  }
  if {![llength $short]} break
  if {$round > $capture_rounds} {
    error "after [expr {$round - 1}] rounds [expr {[llength $short] / 2}] data inputs keep less than \
      $capture_hold_target ps of hold at FF"
  }
  set before [inst_names]
  set signatures [net_signatures]
  global_route -start_incremental
  foreach {iterm cells} $short {
    lassign [[$iterm getInst] getLocation] x y
    foreach cell $cells {
      set pad [new_inst $cell capture_pad $x $y]
      set net [$iterm getNet]
      set out [new_net padded]
      $iterm disconnect
      attach $pad A $net
      attach $pad Y $out
      $iterm connect $out
      incr pads
    }
  }
  legalize_new $before
  connect_supplies
  set touched [route_changes $signatures $round]
  extract_layout 9_port_eco_$round
  lappend summary "round $round: $pads pads in all, $touched nets routed again"
  lappend summary {*}[end_report $ends]
  puts [join [lrange $summary end-[llength $ends] end] \n]
}

check_supplies
check_placement -verbose
puts [join $summary \n]
set channel [open $reports/9_port_eco_summary.rpt w]
puts $channel [join $summary \n]
close $channel

write_stage 9_port_eco
file copy -force $build_dir/9_port_eco_[expr {$round - 1}].spef $build_dir/9_port_eco.spef
