plugin -i slang
read_slang camera_bridge_pkg.sv read_select.sv egress_port_base.sv egress_port.sv egress_miter.sv --top egress_miter
prep -top egress_miter
memory_map
opt_clean
chformal -remove

# both copies start with every register at zero
setundef -zero -init
async2sync
dffunmap
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
write_aiger -zinit miter.aig
