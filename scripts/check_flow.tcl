foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_db $::env(BUILD_DIR)/[expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}].odb
set block [ord::get_db_block]
set faults 0

# every cell with signal pins has a timing view
set masters {}
foreach instance [$block getInsts] {
  dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
dict for {name master} $masters {
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && [get_lib_cells -quiet */$name] eq ""} {
    puts "no Liberty view: $name"
    incr faults
  }
}

# names in the constraints that match nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::all_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::all_QUERY {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach miss $::unmatched {
  puts "unmatched constraint: $miss"
}
incr faults [llength $::unmatched]

# unconstrained endpoints, unclocked registers, loops
# Pins held constant (scan enables under case analysis, tied spare cells) are no timing endpoints, so they are
# left out of the lists.
proc constant_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 0
    }
    set pin [sta::get_port_pin $port]
  }
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

set setup_report $::env(BUILD_DIR)/logs/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set kind ""
set setup_faults {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name ne "" && ![constant_pin $name]} {
    dict lappend setup_faults $kind $name
  }
}
close $channel
dict for {kind names} $setup_faults {
  puts "$kind ([llength $names] not constant), such as [lrange $names 0 4]"
  incr faults
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr faults
}

# macros inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    puts "macro [$macro getName] is not placed"
    incr faults
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$macro getName] lies outside the core"
    incr faults
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# every supply pin on a supply net, and every supply net in one piece
set open_supplies 0
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "$open_supplies supply pins are on no net"
  incr faults
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    puts "supply [$net getName]: $message"
    incr faults
  }
}

puts "flow check: [llength $macros] macros, $faults faults"
if {$faults > 0} {
  exit 1
}
