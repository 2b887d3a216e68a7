set previous_stage 3_pdn
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# local density
proc cell_area_in {left bottom right top} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}
proc free_area_in {left bottom right top} {
  set area [expr {double($right - $left) * ($top - $bottom)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - double($width) * $height}]
    }
  }
  return $area
}

# spare cells, in groups where a grade plans them
if {[info exists spare_groups]} {
  source $flow_dir/spare_groups.tcl
} else {
  # region of the SA context unit
  set spare_unit_cells {}
  foreach inst [$block getInsts] {
    if {[regexp $spare_unit [$inst getName]]} {
      lappend spare_unit_cells $inst
    }
  }
  if {![llength $spare_unit_cells]} {
    error "no cells match $spare_unit"
  }
  set xs [lmap inst $spare_unit_cells { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $spare_unit_cells { lindex [$inst getLocation] 1 }]
  set region [list [quantile $xs 0.2] [quantile $ys 0.2] [quantile $xs 0.8] [quantile $ys 0.8]]
  puts [format "spare region %.1f %.1f %.1f %.1f um" {*}[lmap value $region { expr {double($value) / $dbu} }]]

  proc report_density {} {
    set core [$::block getCoreArea]
    set core_density [expr {[cell_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]] / \
      [free_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
    set region_density [expr {[cell_area_in {*}$::region] / [free_area_in {*}$::region]}]
    puts [format "standard-cell density: core %.1f%%, spare region %.1f%%" [expr {100 * $core_density}] [expr {100 * $region_density}]]
    return $core_density
  }

  # The region is capped so that, with the spare cells in it, it stands the spare margin below the core, and the
  # placement is run again to spread it. The placer fills a capped region to about the cap times its own target, so
  # the cap starts there and is corrected from what each run gives.
  set spare_area 0.0
  dict for {master_name count} $spare_cells {
    foreach name [list $master_name TIELOx1_ASAP7_75t_L] {
      set master [$db findMaster $name]
      set spare_area [expr {$spare_area + $count * double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core_density [report_density]
  set target [expr {$core_density - $spare_margin - $spare_area / [free_area_in {*}$region]}]
  set cap [expr {$target / $place_density}]
  set blockage [odb::dbBlockage_create $block {*}$region]
  for {set pass 0} {$pass < 3} {incr pass} {
    $blockage setMaxDensity [expr {max(1.0, min(100.0, 100 * $cap))}]
    global_placement -incremental -timing_driven -density $place_density
    report_density
    set region_density [expr {[cell_area_in {*}$region] / [free_area_in {*}$region]}]
    if {$region_density <= $target + 0.01} break
    set cap [expr {$cap * $target / $region_density}]
  }

  # the cap has done its work, and legalization would treat it as a hard blockage over the taps
  odb::dbBlockage_destroy $blockage

  # spare cells, inputs tied low
  # Spare flops hang on clk and scan_en like every other flop, so that they join the clock tree and a chain, and an
  # ECO only rewires their data. Gates are dont_touch, and the flops stay free, because a dont_touch flop stops the
  # clock tree builder.
  lassign $region region_left region_bottom region_right region_top
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set spares {}
  dict for {master_name count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend spares [list $master_name [regsub {_ASAP7_75t_\w+$} $master_name ""]_$index]
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set columns [expr {int(ceil(sqrt([llength $spares])))}]
  set index 0
  foreach entry $spares {
    lassign $entry master_name suffix
    set master [$db findMaster $master_name]
    set spare [odb::dbInst_create $block $master spare_$suffix]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$suffix]
    set net [odb::dbNet_create $block spare_low_$suffix]
    [$tie findITerm L] connect $net
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        default { $iterm connect $net }
      }
    }
    set x [expr {$region_left + ($index % $columns + 0.5) * ($region_right - $region_left) / $columns}]
    set y [expr {$region_bottom + ($index / $columns + 0.5) * ($region_top - $region_bottom) / $columns}]
    foreach inst [list $spare $tie] {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    $tie setDoNotTouch 1
    if {![string match SDF* $master_name]} {
      $spare setDoNotTouch 1
    }
    incr index
  }
  puts "placed [llength $spares] spare cells"
  connect_supplies

  report_density
}

# checks before the design goes on
# Constraints must reach every endpoint, and every memory must stand inside the core without overlap.
set core [$block getCoreArea]
with_output_to_variable setup_report { check_setup -unconstrained_endpoints }
puts $setup_report
if {[regexp {unconstrained} $setup_report]} {
  error "unconstrained endpoints"
}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] stands outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
check_supplies

write_stage 4_global_place
