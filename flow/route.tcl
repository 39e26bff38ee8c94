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
# Clock trunks on M5 and M6 only (rule script). The router's clock layers leave out the nets
# into clock gates, which it takes for leaves, so every net of a clock that reaches no register
# or memory clock pin is held to the trunk layers by name.
source $build/rules/clock_layers.tcl
source flow/settings/rules.tcl
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {($pin_name eq "CLK" && [string match SDF* [$master getName]]) || ($pin_name eq "clk" && [$master isBlock])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk_nets $net
  }
}
trunk_routing $trunk_nets $clock_trunk_layers
source $build/rules/padding.tcl

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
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

# HOLD ON EXTRACTED WIRES
# The routed clock arrivals differ from the global route's estimate by up to 30 ps, which
# leaves some memory inputs short of their 50 ps of hold. Hold is repaired once more on the
# extracted wires; the nets of new and moved cells lose their wires and are routed again.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$top.spef
}
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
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
puts "nets routed again after hold repair: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out_dir/route.odb
write_def $out_dir/route.def
