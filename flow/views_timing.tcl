source flow/settings/common.tcl
source flow/settings/views.tcl
# One corner per session (VIEW_CORNER slow, typical or fast): with several corners loaded, every
# model would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $build/handoff
file mkdir $out_dir

read_db $build/final/final.odb
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}

# The functional constraints without their input drivers, so that the clock port's driver is not
# counted into every arc of the model
set ::clock_tree_built 1
read_sdc $build/handoff_run/model_sdc/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
set spef $out_dir/spef/${top}_$corner_tag($corner).spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

# TIMING MODEL
set liberty $out_dir/lib/${top}_$corner_tag($corner).lib
file mkdir [file dirname $liberty]
write_timing_model -library_name ${top}_$corner_tag($corner) -cell_name $top $liberty

report_clock_latency > $build/handoff_run/latency_$corner_tag($corner).rpt
