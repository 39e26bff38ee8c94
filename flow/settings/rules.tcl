set reserved_layers {M6 M7}
set reserved_every 4
set clock_trunk_layers {M5 M6}
set padding_min_signal_pins 5
set padding_sites 1
# Clock trunk wire off the trunk layers within this distance of a pin counts as pin access (um)
set clock_pin_reach 1.0
