# ID change of layout revision 2 (eco/id.patch): family 0xbfec, grade, layout revision
set id_before 0xbfec0001
set id_after(baskunchak_fec) 0xbfec0102
set id_after(baskunchak_fec_l18) 0xbfec0202
# Registers that the read of ID passes: address, access state and refusal in, read data out
set id_address_flops {u_ring_node.u_core_side.reg_addr[%d]*}
set id_access_flops {u_registers.access[%d]*}
set id_refused_flop {u_registers.refused*}
set id_data_flops {u_registers.reg_rdata[%d]*}
# New nets of the patch are named with this prefix
set id_net_prefix id_eco
# Patch nets are routed on these layers only; M1, M8 and M9 are held
set id_signal_layers M2-M7
# Spacing of the patch's wires to every other shape, in multiples of the layer's own, so that
# they add little coupling to the held nets and clocks
set id_patch_spacing 3
