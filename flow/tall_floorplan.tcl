source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# area to be placed, with every DFFHQN flop counted as the SDFH flop that replaces it
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [master_area $master]}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set placed_area [expr {$placed_area + [master_area [$db findMaster $twin_name]] - [master_area $master]}]
  }
}

# core outline
# A core width of ten sites gives a height of 1.5 times it on whole rows, so the width goes in steps of 0.54 um.
# The outline takes the step nearest the target utilization whose die stays within the specification's area.
set site_width 0.054
set row_height 0.27
set step [expr {10 * $site_width}]
set ideal_width [expr {sqrt($placed_area / $target_utilization * $aspect_ratio)}]
set best_error 1.0
for {set count [expr {int($ideal_width / $step) - 2}]} {$count <= int($ideal_width / $step) + 2} {incr count} {
  set width [expr {$count * $step}]
  set height [expr {round($width / $aspect_ratio / $row_height) * $row_height}]
  set die_area [expr {($width + 2 * $core_margin_x) * ($height + 2 * $core_margin_y)}]
  set utilization [expr {$placed_area / ($width * $height)}]
  if {$die_area <= $die_area_limit && abs($utilization - $target_utilization) < $best_error} {
    set best_error [expr {abs($utilization - $target_utilization)}]
    set core_width $width
    set core_height $height
  }
}
if {![info exists core_width]} {
  error "no outline within $die_area_limit um2"
}
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]

puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.2f%%" $core_width $core_height \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# signals never leave M1-M7, so the tracks above are removed
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} {
    odb::dbTrackGrid_destroy $grid
  }
}

# memories
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc planned_orient {inst} {
  foreach {pattern orient} $::macro_orientations {
    if {[string match *$pattern* [$inst getName]]} { return $orient }
  }
  error "no planned orientation for [$inst getName]"
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# A memory's M4 pins sit on the M4 tracks when its bottom edge is on the 48 nm track pitch.
proc on_track {y} { expr {round($y / 0.048) * 0.048} }

proc place_at {inst x y} {
  $inst setOrient [planned_orient $inst]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round([on_track $y] * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] $x [on_track $y]]
}

# gap between two memories, halo to halo, on the track pitch
set gap [expr {ceil(2 * $macro_halo / 0.048) * 0.048}]

# vertical tracks that a micron of channel gives the buses crossing it, after the routing adjustments
proc adjustment {layer_name} {
  set level [string range $layer_name 1 end]
  foreach {range share} $::routing_adjustments {
    lassign [split $range -] low high
    if {$level >= [string range $low 1 end] && $level <= [string range $high 1 end]} { return $share }
  }
  return 0.0
}
set channel_tracks 0.0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL" || [$layer getName] in {M1}} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  set pitch [microns [lindex [$grid getGridPatternX 0] 2]]
  set channel_tracks [expr {$channel_tracks + (1 - [adjustment [$layer getName]]) / $pitch}]
}

# signal pins of memories, and the outputs among them
proc signal_pins {inst {direction ""}} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "" || [[$iterm getMTerm] getIoType] eq $direction} { incr count }
  }
  return $count
}

# reassembly buffers
# Each port takes a quarter of the core's width, its pins on the south edge below it. Its two buffers stand in a
# column at the east side of the quarter, even below odd, with their pins facing west into the port's own logic.
# That channel carries every pin of both buffers and the read data that goes on north, on a share of its tracks.
set quarter [expr {$core_width / 4}]
set column_bottom [expr {$core_bottom + $ingress_strip}]
for {set port 0} {$port < 4} {incr port} {
  set even [find_macro fakeram_256x64 "g_port\\W*$port\\W.*u_buf_even"]
  set odd [find_macro fakeram_256x64 "g_port\\W*$port\\W.*u_buf_odd"]
  set x [expr {$core_left + ($port + 1) * $quarter - [width_of $even]}]
  if {$port < 3} {
    set x [expr {$x - $macro_halo}]
  }
  set crossing [expr {[signal_pins $even] + [signal_pins $odd] + [signal_pins $even OUTPUT]}]
  set needed [expr {$crossing / $channel_tracks / $channel_track_share}]
  set channel [expr {$x - $macro_halo - $pin_escape - ($core_left + $port * $quarter)}]
  puts [format "port %d channel %.1f um, %d nets crossing it need %.1f um" $port $channel $crossing $needed]
  if {$channel < $needed} {
    error "port $port's channel is narrower than its buses need"
  }
  place_at $even $x $column_bottom
  place_at $odd $x [expr {$column_bottom + [height_of $even] + $gap}]
  set column_top [expr {[microns [[$odd getBBox] yMax]]}]
}

# security association memories in the north-east corner, one above the other, their pins facing west into the
# unit's logic, so that the GHASH loop and the hash-key read stay beside both
set sa_key [find_macro fakeram7_64x256 {u_sa_key}]
set sa_state [find_macro fakeram7_64x256 {u_sa_state}]
set sa_x [expr {$core_right - [width_of $sa_key]}]
set key_y [expr {floor(($core_top - [height_of $sa_key]) / 0.048) * 0.048}]
place_at $sa_key $sa_x $key_y
place_at $sa_state $sa_x [expr {$key_y - $gap - [height_of $sa_state]}]
set state_bottom [microns [[$sa_state getBBox] yMin]]
if {$state_bottom - $gap < $column_top} {
  error "the security association memories reach down into the buffer columns"
}

# egress buffer in the north-west corner, pins facing east into the egress port below the egress pins
set egress_buf [find_macro fakeram_256x64 {u_egress_buf}]
set egress_y [expr {floor(($core_top - [height_of $egress_buf]) / 0.048) * 0.048}]
place_at $egress_buf $core_left $egress_y

# descriptor memory on the west edge above the buffer columns, pins facing east into the encapsulator
set desc [find_macro fakeram7_128x64 {u_desc}]
place_at $desc $core_left [expr {$column_top + $gap}]

# halos and pin channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {max([$box yMin] - round($macro_halo * $dbu), round($core_bottom * $dbu))}]
  set top [expr {min([$box yMax] + round($macro_halo * $dbu), round($core_top * $dbu))}]
  set depth [expr {round(($macro_halo + $pin_escape) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $depth}]
  } else {
    set left [expr {[$box xMin] - $depth}]
    set right [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# pins
# Each bus keeps its bits together and in order, and each group of an edge takes the span given to it, spread
# evenly on the edge's track pitch.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend group [list $base $bit $name]
      } else {
        lappend group [list $name 0 $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

proc place_edge {edge layer ports spans} {
  set pitch 0.048
  set count [llength $ports]
  if {$count == 0} return
  set length 0.0
  foreach {low high} $spans {
    set length [expr {$length + $high - $low}]
  }
  set spacing [expr {$length / $count}]
  if {$spacing < 2 * $pitch} {
    error [format "%d pins do not fit on the %s edge in %.1f um" $count $edge $length]
  }
  set width [expr {[[[$::db getTech] findLayer $layer] getWidth] / double($::dbu)}]
  set depth 0.096
  set index 0
  foreach {low high} $spans {
    set along [expr {$low + 0.5 * $spacing}]
    while {$along < $high && $index < $count} {
      set at [expr {0.012 + round(($along - 0.012) / $pitch) * $pitch}]
      set port [lindex $ports $index]
      switch $edge {
        west { place_pin -pin_name $port -layer $layer -location [list [expr {$depth / 2}] $at] \
                 -pin_size [list $depth $width] -force_to_die_boundary }
        south { place_pin -pin_name $port -layer $layer -location [list $at [expr {$depth / 2}]] \
                  -pin_size [list $width $depth] -force_to_die_boundary }
        north { place_pin -pin_name $port -layer $layer -location [list $at [expr {$::die_height - $depth / 2}]] \
                  -pin_size [list $width $depth] -force_to_die_boundary }
      }
      set along [expr {$along + $spacing}]
      incr index
    }
  }
  if {$index != $count} {
    error "[expr {$count - $index}] pins left over on the $edge edge"
  }
}

# the spans of an edge that no memory stands against, less a micron at each memory
proc free_spans {edge low high} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      west { set touches [expr {[microns [$box xMin]] - $::core_left < $::macro_halo}]
             set range [list [microns [$box yMin]] [microns [$box yMax]]] }
      north { set touches [expr {$::core_top - [microns [$box yMax]] < $::macro_halo}]
              set range [list [microns [$box xMin]] [microns [$box xMax]]] }
    }
    if {$touches} {
      lappend taken [list [expr {[lindex $range 0] - $::macro_halo - 1.0}] [expr {[lindex $range 1] + $::macro_halo + 1.0}]]
    }
  }
  set spans {}
  set start $low
  foreach range [lsort -real -index 0 $taken] {
    lassign $range from to
    if {$from > $start} {
      lappend spans $start [expr {min($from, $high)}]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans $start $high
  }
  return $spans
}

# camera ports on the south edge, csi0 westmost, each in its own quarter below its buffers
set index 0
foreach pattern $pins_south {
  set low [expr {$core_left + $index * $quarter}]
  place_edge south $pin_layer_south [ports_of $pattern] [list $low [expr {$low + $quarter}]]
  incr index
}

# egress on the north edge, between the egress buffer and the security association memories
place_edge north $pin_layer_north [ports_of $pins_north] [free_spans north $core_left $core_right]

# register bus, time, clocks, resets and scan on the west edge, south to north, beside no memory
place_edge west $pin_layer_west [ports_of $pins_west] [free_spans west $core_bottom $core_top]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the plan"
  }
}

write_stage 1_floorplan
