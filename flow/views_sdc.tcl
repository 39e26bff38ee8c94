source flow/settings/common.tcl
source flow/settings/views.tcl
# One mode per session (VIEW_MODE func or shift), read as sign-off reads it: on the routed block
# at the slow corner, with its extracted wires and the clock tree built, so that the port
# budgets count from the mean clock arrival. The written file stands alone.
set mode $::env(VIEW_MODE)
set out_dir $handoff_dir/sdc
file mkdir $out_dir

read_db $final_dir/final.odb
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_spef $handoff_dir/spef/${top}_$corner_tag(slow).spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $out_dir/${top}_$mode.sdc
