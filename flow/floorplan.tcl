source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# area to be placed
# Every DFFHQN flop becomes an SDFH flop of the same drive after this stage, so the core is sized for the scan flops.
set cell_area 0.0
set macro_area 0.0
set scan_delta 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_delta [expr {$scan_delta + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
set placed_area [expr {$cell_area + $scan_delta + $macro_area}]

# core outline
# The height is taken in pairs of rows, so that a width of 1.5 times the height falls on the site grid.
set row_height 0.27
set step [expr {2 * $row_height}]
set ideal_height [expr {sqrt($placed_area / $target_utilization / $aspect_ratio)}]
set best_error 1.0
for {set count [expr {int($ideal_height / $step) - 1}]} {$count <= int($ideal_height / $step) + 2} {incr count} {
  set height [expr {$count * $step}]
  set utilization [expr {$placed_area / ($height * $height * $aspect_ratio)}]
  if {abs($utilization - $target_utilization) < $best_error} {
    set best_error [expr {abs($utilization - $target_utilization)}]
    set core_height $height
  }
}
# A grade that shares the base's die takes its core height as given.
if {[info exists fixed_core_height]} {
  set core_height $fixed_core_height
}
set core_width [expr {$core_height * $aspect_ratio}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
set floorplan_utilization [expr {$placed_area / ($core_width * $core_height)}]

puts [format "cell area %.1f um2, scan delta %.1f um2 (%d flops), macro area %.1f um2" \
  $cell_area $scan_delta $flop_count $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $floorplan_utilization}]]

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

# macros by master and instance name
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

proc place_at {inst x y} {
  $inst setOrient [planned_orient $inst]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] $x $y]
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# A memory's M4 pins sit on the M4 tracks when its bottom edge is on the 48 nm track pitch, so memories on the
# north edge stand up to 48 nm below it.
proc north_y {inst} {
  expr {floor(($::core_top - [height_of $inst]) / 0.048 + 1e-6) * 0.048}
}

# reassembly pairs
# Each pair is even buffer, channel, odd buffer, with both pin edges facing the channel. csi0 and csi1 stand on
# the north edge, csi2 and csi3 on the south edge, and pairs in one row stand back to back with their halos touching.
set pair_columns {0 1 0 1}
set pair_rows {north north south south}
set buffer_width [microns [[$db findMaster fakeram_256x64] getWidth]]
set pair_width [expr {2 * $buffer_width + $pair_channel}]
for {set port 0} {$port < 4} {incr port} {
  set even [find_macro fakeram_256x64 "g_port\\W*$port\\W.*u_buf_even"]
  set odd [find_macro fakeram_256x64 "g_port\\W*$port\\W.*u_buf_odd"]
  set x [expr {$core_left + $ingress_strip + [lindex $pair_columns $port] * ($pair_width + 2 * $macro_halo)}]
  if {[lindex $pair_rows $port] eq "north"} {
    set y [north_y $even]
  } else {
    set y $core_bottom
  }
  place_at $even $x $y
  place_at $odd [expr {$x + $buffer_width + $pair_channel}] $y
  set pairs_right [expr {$x + $pair_width}]
}

# descriptor memory beside the csi3 pair, pins facing east into the encapsulator
set desc [find_macro fakeram7_128x64 {u_desc}]
place_at $desc [expr {$pairs_right + 2 * $macro_halo}] $core_bottom

# security association memories on the north edge, each pin edge facing its own channel
# Where the core is too narrow for both beside the csi1 pair, the state memory keeps the north edge next to the
# pair and the key memory stands below it, its pins facing west into the middle band.
set sa_key [find_macro fakeram7_64x256 {u_sa_key}]
set sa_state [find_macro fakeram7_64x256 {u_sa_state}]
set key_x [expr {$core_right - [width_of $sa_key]}]
set state_x [expr {$key_x - $sa_channel - [width_of $sa_state]}]
set state_y [north_y $sa_state]
if {$state_x - $pairs_right >= $pair_channel} {
  place_at $sa_key $key_x [north_y $sa_key]
} else {
  set state_x [expr {$pairs_right + $sa_channel}]
  set gap [expr {ceil(2 * $macro_halo / 0.048) * 0.048}]
  set key_y [expr {$state_y - $gap - [height_of $sa_key]}]
  if {$key_y - $gap < $core_bottom + [height_of $desc]} {
    error "the core has no room for the security association memories"
  }
  puts "north row too narrow: u_sa_key moves below u_sa_state"
  place_at $sa_key $state_x $key_y
}
place_at $sa_state $state_x $state_y

# egress buffer in the south-east corner, pins facing west into the egress port
set egress_buf [find_macro fakeram_256x64 {u_egress_buf}]
place_at $egress_buf [expr {$core_right - [width_of $egress_buf]}] $core_bottom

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
# Each edge takes its groups in order, spread evenly over the edge's span on the edge's own track grid.
proc track_grid {layer_name} {
  set layer [[$::db getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lindex [$grid getGridPatternY 0] 0]
  }
  return [lindex [$grid getGridPatternX 0] 0]
}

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
    foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

proc place_edge {edge layer ports low high} {
  set pitch 0.048
  set count [llength $ports]
  if {$count == 0} return
  set spacing [expr {($high - $low) / $count}]
  if {$spacing < 2 * $pitch} {
    error [format "%d pins do not fit on the %s edge between %.1f and %.1f um" $count $edge $low $high]
  }
  set layer_obj [[$::db getTech] findLayer $layer]
  set offset [expr {[$layer_obj getWidth] / double($::dbu)}]
  set length 0.096
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $spacing}]
    set along [expr {0.012 + round(($along - 0.012) / $pitch) * $pitch}]
    switch $edge {
      west { place_pin -pin_name $port -layer $layer -location [list [expr {$length / 2}] $along] \
               -pin_size [list $length $offset] -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $layer -location [list [expr {$::die_width - $length / 2}] $along] \
               -pin_size [list $length $offset] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $along [expr {$length / 2}]] \
               -pin_size [list $offset $length] -force_to_die_boundary }
    }
    incr index
  }
}

# csi ports on the west edge, csi0 northmost, each port's pins in its own quarter beside its ingress unit
set quarter [expr {$core_height / 4}]
set index 0
foreach pattern $pins_west {
  set high [expr {$core_top - $index * $quarter}]
  place_edge west $pin_layer_west [ports_of $pattern] [expr {$high - $quarter}] $high
  incr index
}

# egress on the east edge, above the egress buffer and below the key memory
set east_low [expr {$core_bottom + [height_of $egress_buf] + $macro_halo + 1.0}]
set east_high [expr {$core_top - [height_of $sa_key] - $macro_halo - 1.0}]
place_edge east $pin_layer_east [ports_of $pins_east] $east_low $east_high

# register bus, time, clocks, resets and scan on the south edge, between the descriptor memory and the egress buffer
set south_low [expr {[microns [[$desc getBBox] xMax]] + $macro_halo + 1.0}]
set south_high [expr {[microns [[$egress_buf getBBox] xMin]] - $macro_halo - 1.0}]
place_edge south $pin_layer_south [ports_of $pins_south] $south_low $south_high

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the plan"
  }
}

write_stage 1_floorplan
