proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc overlaps {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
}

# A region that overlaps a memory or an earlier group moves out along the shorter way, and stays in the core.
proc clear_region {box obstacles} {
  set core [$::block getCoreArea]
  for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach other $obstacles {
      if {![overlaps $box $other]} continue
      lassign $box left bottom right top
      lassign $other other_left other_bottom other_right other_top
      set best {}
      foreach {dx dy} [list [expr {$other_left - $right}] 0 [expr {$other_right - $left}] 0 \
          0 [expr {$other_bottom - $top}] 0 [expr {$other_top - $bottom}]] {
        if {$best eq "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1])} {
          set best [list $dx $dy]
        }
      }
      lassign $best dx dy
      set box [list [expr {$left + $dx}] [expr {$bottom + $dy}] [expr {$right + $dx}] [expr {$top + $dy}]]
      set moved 1
    }
    lassign $box left bottom right top
    set dx [expr {max(0, [$core xMin] - $left) - max(0, $right - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - $bottom) - max(0, $top - [$core yMax])}]
    set box [list [expr {$left + $dx}] [expr {$bottom + $dy}] [expr {$right + $dx}] [expr {$top + $dy}]]
    if {!$moved} break
  }
  return $box
}

# regions around the median register of each unit
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
set half [expr {round($spare_region_size * $dbu / 2)}]
set regions {}
dict for {group pattern} $spare_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no cells match $pattern"
  }
  set x [quantile $xs 0.5]
  set y [quantile $ys 0.5]
  set box [clear_region [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $obstacles]
  dict set regions $group $box
  lappend obstacles $box
  puts [format "spare group %-8s %6.1f %6.1f %6.1f %6.1f um" $group {*}[lmap value $box { expr {double($value) / $dbu} }]]
}

# cells of each group
set tie_master TIELOx1_ASAP7_75t_L
set reset_gate_master AND2x2_ASAP7_75t_L
set clusters {}
dict for {group pattern} $spare_groups {
  set entries {}
  dict for {master_name count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend entries [list gate $master_name $index]
    }
  }
  dict for {kind count} [dict get $spare_flops $group] {
    for {set index 0} {$index < $count} {incr index} {
      lappend entries [list flop $kind $index]
    }
  }
  dict set clusters $group $entries
}

proc has_inputs {master_name} {
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# The masters that stand for one entry: the spare, its reset gate and the tie of their inputs.
proc entry_masters {entry} {
  lassign $entry kind name
  if {$kind eq "gate"} {
    set masters [list $name]
  } else {
    set masters [list $::spare_flop_master]
    if {[string match *_reset $name]} {
      lappend masters $::reset_gate_master
    }
  }
  if {[has_inputs [lindex $masters 0]]} {
    lappend masters $::tie_master
  }
  return $masters
}

# group density
# Each region is capped so that, with its spare cells, it stands the spare margin below the core, as the base's
# single region is.
proc cluster_area {entries} {
  set area 0.0
  foreach entry $entries {
    foreach master_name [entry_masters $entry] {
      set master [$::db findMaster $master_name]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc density_in {box} {
  expr {[cell_area_in {*}$box] / [free_area_in {*}$box]}
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_density [density_in $core_box]
set blockages {}
dict for {group box} $regions {
  set target [expr {$core_density - $spare_margin - [cluster_area [dict get $clusters $group]] / [free_area_in {*}$box]}]
  dict set blockages $group [list [odb::dbBlockage_create $block {*}$box] $target [expr {$target / $place_density}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {group entry} $blockages {
    lassign $entry blockage target cap
    $blockage setMaxDensity [expr {max(1.0, min(100.0, 100 * $cap))}]
  }
  global_placement -incremental -timing_driven -density $place_density
  set over 0
  dict for {group entry} $blockages {
    lassign $entry blockage target cap
    set density [density_in [dict get $regions $group]]
    puts [format "pass %d: %-8s density %.1f%%, target %.1f%%" $pass $group [expr {100 * $density}] [expr {100 * $target}]]
    if {$density > $target + 0.01} {
      dict set blockages $group [list $blockage $target [expr {$cap * $target / $density}]]
      incr over
    }
  }
  if {!$over} break
}

# the caps have done their work, and legalization would treat them as hard blockages over the taps
dict for {group entry} $blockages {
  odb::dbBlockage_destroy [lindex $entry 0]
}

# spare cells, inputs tied low
# Spare flops hang on their clock and scan_en like every other flop, so that they join the clock tree and a chain.
# Gates are dont_touch, and the flops stay free, because a dont_touch flop stops the clock tree builder. A reset
# flop's D is the AND of its clock's synchronized active-low reset and a tied input, so that a change re-ties one
# input and has a register that clears with the rest of its domain.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets {}
set reset_nets {}
dict for {clock pattern} $spare_resets {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  dict set reset_nets $clock [[[lindex $found 0] findITerm QN] getNet]
}

proc tie_inputs {inst net clock} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
    switch [[$iterm getMTerm] getName] {
      CLK { $iterm connect [dict get $::clock_nets $clock] }
      SE { $iterm connect $::scan_enable }
      default { $iterm connect $net }
    }
  }
}

set count 0
dict for {group entries} $clusters {
  lassign [dict get $regions $group] left bottom right top
  set columns [expr {int(ceil(sqrt([llength $entries])))}]
  set prefix spare_$group
  set index 0
  foreach entry $entries {
    lassign $entry kind name number
    if {$kind eq "gate"} {
      set suffix [regsub {_ASAP7_75t_\w+$} $name ""]_$number
      set spare [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$suffix]
      set clock ""
    } else {
      regexp {^(.*?)(_reset)?$} $name -> clock reset
      set suffix [regsub {_ASAP7_75t_\w+$} $spare_flop_master ""]_${name}_$number
      set spare [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_$suffix]
    }
    set cells [list $spare]
    if {$kind eq "flop" && $reset ne ""} {
      set gate [odb::dbInst_create $block [$db findMaster $reset_gate_master] ${prefix}_reset_${clock}_$number]
      set data [odb::dbNet_create $block ${prefix}_data_${clock}_$number]
      [$gate findITerm A] connect [dict get $reset_nets $clock]
      [$gate findITerm Y] connect $data
      [$spare findITerm D] connect $data
      lappend cells $gate
    }
    if {[has_inputs [[$spare getMaster] getName]]} {
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$suffix]
      set net [odb::dbNet_create $block ${prefix}_low_$suffix]
      [$tie findITerm L] connect $net
      foreach inst $cells {
        tie_inputs $inst $net $clock
      }
      lappend cells $tie
    }
    # all but the spare flop
    foreach inst $cells {
      if {$kind eq "gate" || $inst ne $spare} {
        $inst setDoNotTouch 1
      }
    }
    set x [expr {int($left + ($index % $columns + 0.5) * ($right - $left) / $columns)}]
    set y [expr {int($bottom + ($index / $columns + 0.5) * ($top - $bottom) / $columns)}]
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr count [llength $cells]
    incr index
  }
}
puts "placed $count spare cells in [dict size $spare_groups] groups"
connect_supplies

puts [format "standard-cell density: core %.1f%%" [expr {100 * [density_in $core_box]}]]
dict for {group box} $regions {
  puts [format "standard-cell density: %-8s %.1f%%" $group [expr {100 * [density_in $box]}]]
}
