source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
set out_dir $build/place
file mkdir $out_dir

read_db $build/global_place/global_place.odb
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_sdc $flow_sdc
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source $build/rules/padding.tcl
set block [ord::get_db_block]

# SPARE CELLS
# Among the logic after the first placement and the chain stitching, before the tree, so that
# the chains and the synthesized netlist stay as they are
source flow/spares.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every switching port gets its own buffer; repair then sizes drivers and buffers long and
# heavily loaded nets, scan_en among them.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_worst_slack -min >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 > $out_dir/paths.rpt

# Syndrome loop: ring through read rotator and vote to the flip flops, and back through the
# write rotator
report_checks -path_delay max -from [get_cells $ring_flops] -to [get_cells $flip_flops] -group_path_count 5 > $out_dir/loop_read.rpt
report_checks -path_delay max -from [get_cells $flip_flops] -to [get_cells $ring_flops] -group_path_count 5 > $out_dir/loop_write.rpt

# Buffers, sinks and levels of the scan enable's tree
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set levels 0
set widest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [$cell findITerm Y] ne "NULL"} {
        incr buffers
        lappend next [[$cell findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set frontier $next
  incr levels
}
set report [open $out_dir/scan_enable.rpt w]
puts $report "scan_en: $buffers buffers, $sinks sinks, $levels levels, largest fanout $widest"
close $report

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
source flow/channel_report.tcl
estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/timing_global_route.rpt
report_tns >> $out_dir/timing_global_route.rpt

write_db $out_dir/place.odb
write_def $out_dir/place.def
