# The ECO revision's routed database stands in the sibling folder of this revision's build folder.
set previous_stage ../[file tail $::env(ECO_BUILD_DIR)]/10_final
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/mfix_settings.tcl

set block [ord::get_db_block]
set work $build_dir/mfix
file mkdir $work

# every cell as placed, fill and taps included
proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [placement]

# the changes: spares to use, pins to move and the nets whose pins change
set spares {}
set moves {}
set changed {}
set channel [open $mfix_changes]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    spare { dict set spares [lindex $line 1] [lindex $line 2] }
    connect { lappend moves [lrange $line 1 3] }
    net { lappend changed [lindex $line 1] }
    default { error "unknown change: $line" }
  }
}
close $channel

dict for {name master} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
    error "$name is not a spare $master of the ECO revision"
  }
}

foreach move $moves {
  lassign $move name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || (![dict exists $spares $name] && ![$iterm isInputSignal])} {
    error "only inputs of cells other than spares move: $name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match mfix_* $net_name]} {
      error "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  # spares are dont_touch for the repairs of the earlier stages, and stay so
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# A net left with no load keeps its driver, a tie cell whose spare now takes other inputs, and loses its wires.
# Taking the tie's output off its net would count as a removed cell.
set routed {}
set unloaded {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTermCount] == 0} {
    lappend unloaded $name
  } else {
    lappend routed $name
  }
}

# no cell is added, removed, moved, resized or given another threshold voltage
set faults {}
set final_cells [placement]
if {[dict size $final_cells] != [dict size $start_cells]} {
  lappend faults "[dict size $start_cells] cells before the edit, [dict size $final_cells] after"
}
dict for {name entry} $start_cells {
  if {![dict exists $final_cells $name] || [dict get $final_cells $name] ne $entry} {
    lappend faults "$name changed"
  }
}
if {[llength $faults]} {
  error [join [lrange $faults 0 9] {; }]
}

set channel [open $work/route_nets.txt w]
puts $channel [join $routed \n]
close $channel
write_def $work/edit.def
puts "metal fix: [dict size $spares] spares, [llength $moves] pins moved, [llength $routed] nets to route,\
  [llength $unloaded] nets left with no load ([join $unloaded { }])"
