source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source tools/hooks.tcl
set out_dir $build/route
file mkdir $out_dir

read_db $build/cts/cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source flow/clock_trunks.tcl
source $build/rules/padding.tcl

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/timing_global_route.rpt
report_tns >> $out_dir/timing_global_route.rpt
report_worst_slack -min >> $out_dir/timing_global_route.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out_dir/route.odb
write_def $out_dir/route.def
