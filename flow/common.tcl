set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
source $flow_dir/settings.tcl
# a speed grade's settings, where they differ from the base's
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $flow_dir/grade_$::env(FLOW_GRADE).tcl
}
# the derivative's settings, where they differ from the base's
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  source $flow_dir/$::env(FLOW_LEVEL).tcl
}
set_thread_count $::env(THREADS)

# liberty for the slow and fast corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  # the memories ship one typical view, used at both corners
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# layout views
if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# wire parasitics
source $platform_dir/setRC.tcl
# M8 and M9 carry only the power mesh. The platform leaves their resistance at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# a tie or buffer left driving nothing goes, with whatever fed only it
proc remove_dangling {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} return
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# hold repair with the delay cells, which the rest of the flow leaves alone
# scan_en stays at 0: the SI pins are timed in that case too, and its own tree reaches only SE pins, which neither
# mode times.
proc repair_hold {margin args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$args \
    {*}[expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  set_dont_use $::hold_cells
}

# parasitics of the layout as it stands, from the sign-off extractor
# The router's own extraction reads hold at FF up to 7 ps apart from sign-off's, and OpenROAD's, given the same
# rules and cut resistances, writes sign-off's SPEF exactly. The SPEF goes in ahead of the constraints, whose port
# budgets follow the clock tree.
proc extract_layout {name} {
  write_def $::build_dir/$name.def
  set ::env(EXTRACT_DEF) $::build_dir/$name.def
  set ::env(EXTRACT_SPEF) $::build_dir/$name.spef
  exec openroad -exit -no_splash $::flow_dir/extract.tcl > $::build_dir/logs/extract_$name.log 2>@1
  read_spef $::build_dir/$name.spef
}
