name,figure,value
camera_bridge,bench_csi0_longest_stall,0
camera_bridge,bench_csi0_stall_cycles,0
camera_bridge,bench_csi1_longest_stall,0
camera_bridge,bench_csi1_stall_cycles,0
camera_bridge,bench_csi2_longest_stall,0
camera_bridge,bench_csi2_stall_cycles,0
camera_bridge,bench_csi3_longest_stall,269
camera_bridge,bench_csi3_stall_cycles,11916
camera_bridge,bench_cycles,11672
camera_bridge,bench_hashed_gbps,32
camera_bridge,cell_area_um2,10161
camera_bridge,core_area_um2,36532.1
camera_bridge,die_area_um2,38582.6
camera_bridge,excepted_endpoints,0
camera_bridge,exceptions,2
camera_bridge,hold_slack_ns,0.003586
camera_bridge,period_ns,1
camera_bridge,power_mw,85.0299
camera_bridge,setup_slack_ns,0.073129
camera_bridge,synth_cells,55186
camera_bridge,timed_endpoints,64010
camera_bridge,wire_length_um,530912
camera_bridge_1g2,bench_csi0_longest_stall,0
camera_bridge_1g2,bench_csi0_stall_cycles,0
camera_bridge_1g2,bench_csi1_longest_stall,0
camera_bridge_1g2,bench_csi1_stall_cycles,0
camera_bridge_1g2,bench_csi2_longest_stall,0
camera_bridge_1g2,bench_csi2_stall_cycles,0
camera_bridge_1g2,bench_csi3_longest_stall,228
camera_bridge_1g2,bench_csi3_stall_cycles,8197
camera_bridge_1g2,bench_cycles,11672
camera_bridge_1g2,bench_hashed_gbps,38.402
camera_bridge_1g2,cell_area_um2,10275.4
camera_bridge_1g2,core_area_um2,36532.1
camera_bridge_1g2,die_area_um2,38582.6
camera_bridge_1g2,excepted_endpoints,0
camera_bridge_1g2,exceptions,2
camera_bridge_1g2,hold_slack_ns,0.003796
camera_bridge_1g2,period_ns,0.8333
camera_bridge_1g2,power_mw,102.448
camera_bridge_1g2,setup_slack_ns,0.002914
camera_bridge_1g2,synth_cells,55853
camera_bridge_1g2,timed_endpoints,64372
camera_bridge_1g2,wire_length_um,520457
camera_bridge_eco,bench_csi0_longest_stall,0
camera_bridge_eco,bench_csi0_stall_cycles,0
camera_bridge_eco,bench_csi1_longest_stall,0
camera_bridge_eco,bench_csi1_stall_cycles,0
camera_bridge_eco,bench_csi2_longest_stall,0
camera_bridge_eco,bench_csi2_stall_cycles,0
camera_bridge_eco,bench_csi3_longest_stall,269
camera_bridge_eco,bench_csi3_stall_cycles,11916
camera_bridge_eco,bench_cycles,11672
camera_bridge_eco,bench_hashed_gbps,32
camera_bridge_eco,cell_area_um2,10170.2
camera_bridge_eco,core_area_um2,36532.1
camera_bridge_eco,die_area_um2,38582.6
camera_bridge_eco,excepted_endpoints,0
camera_bridge_eco,exceptions,2
camera_bridge_eco,hold_slack_ns,0.003564
camera_bridge_eco,period_ns,1
camera_bridge_eco,power_mw,85.0343
camera_bridge_eco,setup_slack_ns,0.031591
camera_bridge_eco,synth_cells,55291
camera_bridge_eco,timed_endpoints,64024
camera_bridge_eco,wire_length_um,535214
camera_bridge_mfix,bench_csi0_longest_stall,0
camera_bridge_mfix,bench_csi0_stall_cycles,0
camera_bridge_mfix,bench_csi1_longest_stall,0
camera_bridge_mfix,bench_csi1_stall_cycles,0
camera_bridge_mfix,bench_csi2_longest_stall,0
camera_bridge_mfix,bench_csi2_stall_cycles,0
camera_bridge_mfix,bench_csi3_longest_stall,269
camera_bridge_mfix,bench_csi3_stall_cycles,11916
camera_bridge_mfix,bench_cycles,11672
camera_bridge_mfix,bench_hashed_gbps,32
camera_bridge_mfix,cell_area_um2,10170.2
camera_bridge_mfix,core_area_um2,36532.1
camera_bridge_mfix,die_area_um2,38582.6
camera_bridge_mfix,excepted_endpoints,0
camera_bridge_mfix,exceptions,2
camera_bridge_mfix,hold_slack_ns,0.003563
camera_bridge_mfix,period_ns,1
camera_bridge_mfix,power_mw,85.036
camera_bridge_mfix,setup_slack_ns,0.03212
camera_bridge_mfix,synth_cells,55313
camera_bridge_mfix,timed_endpoints,64026
camera_bridge_mfix,wire_length_um,536613
camera_bridge_tall,bench_csi0_longest_stall,0
camera_bridge_tall,bench_csi0_stall_cycles,0
camera_bridge_tall,bench_csi1_longest_stall,0
camera_bridge_tall,bench_csi1_stall_cycles,0
camera_bridge_tall,bench_csi2_longest_stall,0
camera_bridge_tall,bench_csi2_stall_cycles,0
camera_bridge_tall,bench_csi3_longest_stall,269
camera_bridge_tall,bench_csi3_stall_cycles,11916
camera_bridge_tall,bench_cycles,11672
camera_bridge_tall,bench_hashed_gbps,32
camera_bridge_tall,cell_area_um2,10215
camera_bridge_tall,core_area_um2,36532.1
camera_bridge_tall,die_area_um2,38582.6
camera_bridge_tall,excepted_endpoints,0
camera_bridge_tall,exceptions,2
camera_bridge_tall,hold_slack_ns,0.003422
camera_bridge_tall,period_ns,1
camera_bridge_tall,power_mw,85.0161
camera_bridge_tall,setup_slack_ns,0.053005
camera_bridge_tall,synth_cells,55061
camera_bridge_tall,timed_endpoints,64068
camera_bridge_tall,wire_length_um,552862
