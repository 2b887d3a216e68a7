set platform $::env(PLATFORM_DIR)
set out $::env(BUILD_DIR)/synth
set liberty $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# cells: LVT first, SLVT only where a late path needs it (the placed share is held to 35% by a check)
foreach vt {LVT SLVT} {
  read_liberty $liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the clock_gate wrapper instantiates the RVT gate, the only cell taken from that library
read_liberty $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# macros last
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $liberty/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Every flop must have a scan twin (SDFH*), so DFFHQx4, which has Q and no twin, and the
# falling-edge, set-reset and latch cells are barred. Scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
read_rtl -top $::env(DESIGN) -parameter GHASH_DIGIT=$::env(GHASH_DIGIT) {*}$::env(RTL_FILES)
set_reset_inputs {rst_n axi_rst_n}

# registers pair by name with the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register banks with a common enable get the ICG cell of the clock_gate wrapper. Only banks of 32 bits
# or more are gated, to keep the gated branches of the clock tree to a few hundred; smaller banks
# saved no area.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32
if {[info exists ::env(UNGATED_REGISTERS)] && $::env(UNGATED_REGISTERS) ne ""} {
  set_clock_gating -except $::env(UNGATED_REGISTERS)
}

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(DESIGN).v
