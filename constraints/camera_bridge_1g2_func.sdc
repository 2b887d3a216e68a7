# functional mode of the 1.2 GHz grade: times in ps, loads in fF

# core clock, 1.2 GHz
create_clock -name clk -period 833.3 [get_ports clk]

# register-bus clock (600 MHz), divided by two outside the block with rising edges aligned to clk
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and axi_clk pins of the block may arrive up to 20 ps apart, so paths between the
# two domains carry that skew on top of the uncertainty, in both directions.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty has a typical view only, so the macros get a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {eg_data* eg_keep* eg_last eg_error eg_valid}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival axi_clk]

# camera ports
set csi_inputs [get_ports {csi*_data* csi*_keep* csi*_last csi*_valid}]
set csi_outputs [get_ports {csi*_ready}]
set_input_delay {*}$core_edge -max 400 $csi_inputs
set_input_delay {*}$core_edge -min 0 $csi_inputs
set_output_delay {*}$core_edge -max 400 $csi_outputs
set_output_delay {*}$core_edge -min 0 $csi_outputs

# egress to the MAC
set eg_inputs [get_ports eg_ready]
set eg_outputs [get_ports {eg_data* eg_keep* eg_last eg_error eg_valid}]
set_input_delay {*}$core_edge -max 650 $eg_inputs
set_input_delay {*}$core_edge -min 0 $eg_inputs
set_output_delay {*}$core_edge -max 650 $eg_outputs
set_output_delay {*}$core_edge -min 0 $eg_outputs

# gPTP time
set_input_delay {*}$core_edge -max 500 [get_ports ptp_time*]
set_input_delay {*}$core_edge -min 0 [get_ports ptp_time*]

# core reset, timed like data
set_input_delay {*}$core_edge -max 500 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# register bus, its reset and its interrupt
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axi_rst_n}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$bus_edge -max 900 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 900 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# scan ports
set_input_delay {*}$core_edge -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
