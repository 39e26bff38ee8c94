# Core frozen at RTL freeze, sized from the synthesized netlist of that RTL (doc/plan_floorplan.rst)
set frozen_core {257.526 184.140}
set pin_file flow/settings/pins.tcl
