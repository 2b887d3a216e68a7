set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set layout [expr {[info exists ::env(CLOCK_CHECK_DEF)] ? $::env(CLOCK_CHECK_DEF) : "$::env(BUILD_DIR)/10_final.def"}]
set mode [expr {[info exists ::env(CLOCK_CHECK_MODE)] ? $::env(CLOCK_CHECK_MODE) : "func"}]
# the specification's limits, in ps
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60}]
set match_limit [expr {[info exists ::env(CLOCK_MATCH_LIMIT)] ? $::env(CLOCK_MATCH_LIMIT) : 20}]
set corners {slow typical fast}

proc fail {message} {
  puts "clock tree check: FAIL: $message"
  exit 1
}

# a mode's constraints: those the make file names for the revision, else the committed ones
proc mode_constraints {design mode} {
  set name SDC_[string toupper $mode]
  expr {[info exists ::env($name)] ? $::env($name) : "constraints/${design}_$mode.sdc"}
}

# views
define_corners {*}$corners
foreach corner $corners process {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {![file exists $layout]} {
  fail "no layout at $layout"
}
read_def $layout
read_sdc [mode_constraints $design $mode]
set_propagated_clock [all_clocks]
# A clock gate whose test enable is held at 1 passes no edge in the timer, though the gate is transparent in shift,
# so scan_en is left free while the tree is measured.
unset_case_analysis [get_ports scan_en]

# parasitics: the final stage's extraction when the clock nets are routed, else estimated as in the flow
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  set spef [file rootname $layout].spef
  if {![file exists $spef]} {
    fail "no extraction at $spef"
  }
  read_spef $spef
  set parasitics extracted
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
puts "clock tree of $layout, mode $mode, $parasitics parasitics"

# every pin of the tree, from each clock port through buffers, inverters and clock gates
proc tree_pins {port} {
  set pins {}
  set sinks {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
      lappend pins $iterm
    }
  }
  list $pins $sinks
}

# midway between the early and late arrival of the rising clock edge
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  tcl::mathfunc::max {*}[regexp -all -inline {\d+\.\d+} [lindex [split [string trim $text] \n] end]]
}

set failures {}
set means {}
foreach clock {clk axi_clk} {
  lassign [tree_pins $clock] pins sinks
  set flops {}
  set macros {}
  foreach iterm $sinks {
    set pin [get_pins [$iterm getName]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  puts [format "%s: %d tree pins, %d flops, %d memories" $clock [llength $pins] [llength $flops] [llength $macros]]
  foreach corner $corners {
    set times {}
    foreach pin $flops {
      set time [arrival $pin $corner]
      if {$time eq ""} {
        lappend failures "$clock reaches [get_full_name $pin] with no rising edge at $corner"
        continue
      }
      lappend times $time
    }
    if {![llength $times]} {
      fail "no flop of $clock is clocked at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $clock $mean
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set memory_offsets [lmap pin $macros { expr {[arrival $pin $corner] - $mean} }]
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach iterm $pins {
      set pin [get_pins [$iterm getName]]
      set value [slew $pin $corner]
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
      }
      if {$value > $slew_limit} {
        incr over
      }
    }
    puts [format "  %-7s mean insertion %6.1f ps, flops %6.1f to %6.1f ps, skew %5.1f ps" $corner $mean $early $late \
      [expr {$late - $early}]]
    if {[llength $macros]} {
      puts [format "          memories %+.1f to %+.1f ps from the mean" [tcl::mathfunc::min {*}$memory_offsets] \
        [tcl::mathfunc::max {*}$memory_offsets]]
    }
    puts [format "          slew at most %.1f ps (%s), %d pins over %s ps" $worst_slew $worst_pin $over $slew_limit]
    if {$over} {
      lappend failures [format "%s at %s: %d clock pins over %s ps, worst %.1f ps at %s" $clock $corner $over \
        $slew_limit $worst_slew $worst_pin]
    }
  }
}

# axi_clk against clk
foreach corner $corners {
  set gap [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
  puts [format "axi_clk mean insertion %+.1f ps from clk's at %s" $gap $corner]
  if {$corner eq "slow" && abs($gap) > $match_limit} {
    lappend failures [format "axi_clk's mean insertion is %+.1f ps from clk's at the slow corner, over %s ps" $gap \
      $match_limit]
  }
}

foreach corner $corners {
  puts "path skew at $corner:"
  report_clock_skew -scenes $corner -digits 1
}

if {[llength $failures]} {
  fail [join $failures "\n  "]
}
puts "clock tree check: PASS"
