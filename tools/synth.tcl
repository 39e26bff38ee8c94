source flow/settings/common.tcl
set out_dir $build/synth
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# LVT first: it sets the units and gives the flops and clock buffers. Memories last.
foreach file [concat $libs(slow) $macro_libs] {
  read_liberty $file
}
read_lef $tech_lef
set_dont_use $dont_use

# REGISTERS
# Registers keep their names and polarity, so that the equivalence check pairs them and the
# sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_lane_n rst_ring_n}

# DESIGN
# The units stay apart, so that every cell keeps its unit's name for the counts and the floorplan.
# Their outputs come from flops, so little is lost at the borders.
set_keep_hierarchy $kept_units
# The design description's defines size the level; no parameter is overridden.
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $flow_sdc

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v
