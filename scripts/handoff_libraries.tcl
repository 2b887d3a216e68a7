set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# the cell libraries of one process corner (SS, TT or FF), and the memories' typical views
proc read_corner_libraries {process {corner ""}} {
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt $::vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty {*}$options $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  foreach master $::macro_masters {
    read_liberty {*}$options $::platform_dir/lib/NLDM/$master.lib
  }
}

# the lines of an SDC file, less those whose command is named in drop
proc sdc_lines {path {drop {}}} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  lmap line $lines {
    if {[lindex [split [string trim $line]] 0] in $drop} continue
    set line
  }
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}
