array set corner_tag {slow ss typical tt fast ff}
set physical_only_cells {TAPCELL_* DECAP* FILLER*}
# Load on every output port, the specification's, at which the figures of the models are read (fF)
set port_load 4
set supply_pin_layer M9
# Signal layers that the abstract closes over the whole block, but for pin access
set closed_layers {M1 M2 M3 M4 M5}
# Routed block that the views and checks read, the base's final stage unless a metal-only change
# names its own folder, with its own hand-off and report folders
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build/final"}]
set handoff_dir [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$build/handoff"}]
set handoff_run [expr {[info exists ::env(HANDOFF_RUN)] ? $::env(HANDOFF_RUN) : "$build/handoff_run"}]
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : $build}]
