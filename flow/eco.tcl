source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source tools/hooks.tcl
set out_dir $build/eco
file mkdir $out_dir

read_db $build/route/route.odb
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

# VIOLATIONS ON EXTRACTED WIRES
# The routed clock arrivals differ from the global route's estimate by up to 30 ps, which
# leaves some memory inputs short of their 50 ps of hold. The routed block is repaired on its
# extracted wires, and the nets of new, resized and moved cells lose their wires and are
# routed again.
proc report_violations {file_name} {
  report_worst_slack -max > $file_name
  report_tns >> $file_name
  report_worst_slack -min >> $file_name
  set report [open $file_name a]
  puts $report "max slew violations [sta::max_slew_violation_count]"
  puts $report "max capacitance violations [sta::max_capacitance_violation_count]"
  puts $report "max fanout violations [sta::max_fanout_violation_count]"
  close $report
}

proc read_extracted {spef_file} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

read_extracted $out_dir/route.spef
report_violations $out_dir/before.rpt

# REPAIR
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_extracted $out_dir/eco.spef
report_violations $out_dir/after.rpt
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
