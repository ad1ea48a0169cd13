yosys -import

set kit $::env(KIT_DIR)
source $kit/kit.tcl
set liberty $kit_lib(ss_100C_1v60)

# CELL MODELS
# Cells with a Liberty function are read as logic. The clock gate is read as an AND of the clock and its enables,
# so that a changed enable shows on the gated clock net. SRAM outputs are free in every cycle, so a net fed only
# by them is never proved and is set aside by the ECO.
read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty
read_verilog -formal -overwrite $::env(FLOW_DIR)/eco1_models.v

# NETLISTS
read_verilog $::env(ECO_OLD_NETLIST)
yosys rename txp gold
read_verilog $::env(ECO_NETLIST)
yosys rename txp gate
hierarchy -check
flatten gold gate
delete t:\$scopeinfo

# Gate names from synthesis mean different things in the two netlists, so only named wires are matched.
yosys rename -hide gold/w:_* gate/w:_*
opt_clean gold gate

# PROOF
# equiv_induct assumes every matched pair equal in one cycle and proves it for the next, so what stays unproven
# is the set of nets whose function of the matched nets has changed.
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
opt_clean
equiv_simple
equiv_induct
tee -o $::env(ECO_PROOF).tmp equiv_status
file rename -force $::env(ECO_PROOF).tmp $::env(ECO_PROOF)
