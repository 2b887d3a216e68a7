plugin -i slang
read_slang camera_bridge_pkg.sv read_select.sv egress_port_base.sv egress_port.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv --top egress_port_base --top egress_port --top clock_gate
read_verilog -formal -sv -DWRAPPER=gated_base -DPORT=egress_port_base egress_gated.v
read_verilog -formal -sv -DWRAPPER=gated_grade -DPORT=egress_port egress_gated.v
setattr -mod -unset top *
hierarchy -check
proc
flatten gated_base gated_grade

# memories as registers under their own names, so that both copies match them
memory -nomap -nordff
memory_map
opt_clean
chformal -remove
clk2fflogic
opt -fast

# every signal of one name in both copies is compared, from any state in which they agree for four cycles
equiv_make gated_base gated_grade equiv
hierarchy -top equiv
equiv_simple -seq 8
equiv_induct -seq 8
equiv_status -assert
