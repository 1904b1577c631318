source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_DB)

# Taps and fill have no function, so the netlist for equivalence leaves them out.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  $::env(NETLIST_OUT)
