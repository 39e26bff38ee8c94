source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/id_eco.tcl
set out_dir $build/id_eco

# The spliced DEF is the changed block: the base's cells, fill and wires with the patch's nets
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/$top.def
set block [ord::get_db_block]
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt
write_db $out_dir/final.odb
write_db $out_dir/id_eco.odb
write_verilog $out_dir/$top.v

# ROUTED TIMING
# As the base's finish stage: functional mode from extracted wires at the slow and fast corners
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

# READ OF ID
# Setup and hold into the read data flops of the changed bits
set data_pins {}
set file [open $out_dir/patch_cells.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {rdata(\d+)} [lindex $line 2] -> bit]} {
    lappend data_pins [get_pins -hierarchical [format "u_registers.reg_rdata\\\[%d\\\]*/D" $bit]]
  }
}
close $file
report_checks -path_delay max -to $data_pins -group_path_count 3 -format full_clock_expanded > $out_dir/id_read.rpt
report_checks -path_delay min -to $data_pins -group_path_count 3 >> $out_dir/id_read.rpt
