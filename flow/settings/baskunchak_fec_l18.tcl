# The core is sized from the synthesized netlist until the grade's RTL freeze.
# Pins in release 1.1's order along each edge, spread over this outline
set pin_file flow/spread_pins.tcl
set release_die {261.522 187.920}
