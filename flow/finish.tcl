source flow/settings/common.tcl
source flow/settings/finish.tcl
source flow/settings/place.tcl
set out_dir $build/final
file mkdir $out_dir

read_db $build/eco/eco.odb

# FILL
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt

write_db $out_dir/final.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v

# ROUTED TIMING
# Functional mode from extracted wires at the slow and fast corners; the memories' typical
# views make these figures estimates.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$top.spef
}
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_worst_slack -min >> $out_dir/timing.rpt
report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 > $out_dir/paths.rpt
report_checks -path_delay max -from [get_cells $ring_flops] -to [get_cells $flip_flops] > $out_dir/loop_read.rpt
report_checks -path_delay max -from [get_cells $flip_flops] -to [get_cells $ring_flops] > $out_dir/loop_write.rpt
