array set corner_tag {slow ss typical tt fast ff}
set physical_only_cells {TAPCELL_* DECAP* FILLER*}
# Load on every output port, the specification's, at which the figures of the models are read (fF)
set port_load 4
set supply_pin_layer M9
# Signal layers that the abstract closes over the whole block, but for pin access
set closed_layers {M1 M2 M3 M4 M5}
