set reserved_layers {M6 M7}
set reserved_every 4
set clock_trunk_layers {M5 M6}
set padding_min_signal_pins 5
set padding_sites 1
