set previous_stage 1_floorplan
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable and a tie for the scan inputs until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# flop swap
# The SDFH flop has the pins of its DFFHQN twin plus SE and SI, so each flop is rebuilt under its own name.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
}
puts "swapped [llength $flops] flops"

# clock gates
# Synthesis ties the test enable of the gates that it infers low, which would stop their flops' clocks in shift.
set regated 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
  }
  $enable disconnect
  $enable connect $scan_enable
  incr regated
}
dict for {name net} $old_nets {
  remove_dangling $net
}
puts "$regated clock gates moved to scan_en"

# every sequential cell but the clock gates must now be a scan flop
set unswapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "no scan twin: [$inst getName] ($master)"
    incr unswapped
  }
}
if {$unswapped} {
  error "$unswapped sequential cells have no scan twin"
}

write_stage 2_scan_swap
