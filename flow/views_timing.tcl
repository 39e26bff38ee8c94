source flow/settings/common.tcl
source flow/settings/views.tcl
# One corner per session (VIEW_CORNER slow, typical or fast): with several corners loaded, every
# model would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $handoff_dir
file mkdir $out_dir

read_db $final_dir/final.odb
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}

# The functional constraints without their input drivers, so that the clock port's driver is not
# counted into every arc of the model
set ::clock_tree_built 1
read_sdc $handoff_run/model_sdc/func.sdc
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

report_clock_latency > $handoff_run/latency_$corner_tag($corner).rpt

# SCAN ENABLE TREE
# Earliest and latest arrival of scan_en at the scan enables of the flops and clock gates, from
# the pin with no slew, for the chip's budget in the shift mode. The functional constraints hold
# scan_en at 0, so it is released here and given an input delay of 0.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
set report [open $handoff_run/scan_enable_$corner_tag($corner).rpt w]
set unreached {}
foreach {kind pattern} {flops SDF* "clock gates" ICG*} {
  set early {}
  set late {}
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"] -filter "name == SE"]
  foreach pin $enables {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend early [expr {min($rise_early, $fall_early)}]
    lappend late [expr {max($rise_late, $fall_late)}]
  }
  if {![llength $enables]} {
    lappend unreached "no $kind found"
  }
  if {![llength $early]} continue
  puts $report [format "scan_en to %s at %s: %d enables, earliest %.1f ps, latest %.1f ps" \
    $kind $corner_tag($corner) [llength $enables] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
puts $report "not reached: [llength $unreached]"
foreach pin [lrange $unreached 0 19] {
  puts $report "  $pin"
}
close $report
if {[llength $unreached]} {
  error "scan_en does not reach [llength $unreached] scan enables, such as [lindex $unreached 0]"
}
