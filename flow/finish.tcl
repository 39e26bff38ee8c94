source flow/settings/common.tcl
source flow/settings/finish.tcl
set out_dir $build/final
file mkdir $out_dir

read_db $build/route/route.odb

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
