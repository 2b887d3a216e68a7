# ports timed at zero delay in the block and through its model: {port direction clock}
set probes {
  eg_valid output clk
  s_axil_rvalid output axi_clk
  csi0_valid input clk
  s_axil_awvalid input axi_clk
}

proc constrain_probes {} {
  foreach {port direction clock} $::probes {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# {name value}: the worst slack at each probe, and the arrival at each output
proc measure_probes {} {
  set figures {}
  foreach {port direction clock} $::probes {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set path [find_timing_paths $option [get_ports $port] -path_delay $side]
      if {$path eq ""} {
        error "no $side path at $port"
      }
      dict set figures $port/$side/slack [get_property $path slack]
      if {$direction eq "output"} {
        dict set figures $port/$side/arrival [get_property [lindex [get_property $path points] end] arrival]
      }
    }
  }
  return $figures
}
