# Core frozen after the grade's first full pass, as sized from its synthesized netlist: the
# cell area grew 7.0% from the scan netlist to the routed block, which put the routed block
# at 47.18% (doc/plan_floorplan.rst)
set frozen_core {264.708 189.270}
# Pins in release 1.1's order along each edge, spread over this outline
set pin_file flow/spread_pins.tcl
set release_die {261.522 187.920}
