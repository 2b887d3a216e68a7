plugin -i slang

# sa_context: the metal fix's as gold, the derivative's as gate
read_slang camera_bridge_pkg.sv gold_sa_context.sv --top sa_context
prep -top sa_context
memory_map
opt_clean
rename sa_context gold
design -stash gold
read_slang camera_bridge_pkg.sv sa_context.sv --top sa_context
prep -top sa_context
memory_map
opt_clean
rename sa_context gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
tee -o sa_context.status equiv_status
equiv_status -assert
design -reset

# axil_regs, with the gold's ID replaced by the derivative's
read_slang camera_bridge_pkg.sv skid_buffer.sv gold_axil_regs.sv --top axil_regs
prep -top axil_regs
flatten
memory_map
opt_clean
rename axil_regs gold
design -stash gold
read_slang camera_bridge_pkg.sv skid_buffer.sv axil_regs.sv --top axil_regs
prep -top axil_regs
flatten
memory_map
opt_clean
rename axil_regs gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
tee -o axil_regs.status equiv_status
equiv_status -assert
