read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
read_lef $::env(HANDOFF_DIR)/$top.lef

set faults 0
proc fault {message} {
  puts "fault: $message"
  incr ::faults
}

proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# outline
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "fault: no macro $top in the abstract"
  exit 1
}
set die [$block getDieArea]
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "macro is [$master getType] [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# pins, with their use, direction and shapes
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "pin $name is missing"
    continue
  }
  incr pins
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $name is [$mterm getSigType] [$mterm getIoType], the layout's [$bterm getSigType] [$bterm getIoType]"
  }
  set drawn [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set written [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$drawn ne $written} {
    fault "pin $name has [llength $written] shapes in the abstract against [llength $drawn] drawn"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fault "abstract has [llength [$master getMTerms]] pins, the layout [llength [$block getBTerms]]"
}
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fault "no $use pin $name"
  }
}

# the core must be closed to the chip's signal wires on every signal layer
set centre [list [expr {[$die dx] / 2}] [expr {[$die dy] / 2}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set closed 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [lindex $centre 0] && [$box xMax] >= [lindex $centre 0]
        && [$box yMin] <= [lindex $centre 1] && [$box yMax] >= [lindex $centre 1]} {
      set closed 1
    }
  }
  if {!$closed} {
    fault "$layer is open at the centre of the block"
  }
}

puts "abstract of $top: $pins pins, [llength [$master getObstructions]] obstructions, $faults faults"
if {$faults} {
  exit 1
}
