# After the floorplan: every flop of the top becomes its scan twin, except the
# first stage of each reset synchronizer and the AXI handshake hold's flop of
# axi_rst_n. Each samples a reset pin, so it must end no chain and take no scan
# input.
source $::env(SCAN_TCL)
scan::swap {u_core_reset_sync.meta* u_axi_reset_sync.meta* u_axi_handshake_hold.pin_low_seen*}
