source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source tools/hooks.tcl
set out_dir $build/cts
file mkdir $out_dir

read_db $build/place/place.odb
# Hold is repaired at the slow and the fast corner; the memories have one view for both.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $flow_sdc
source $rc_setup
# Clock wires go on M5 and M6, so the tree is sized with M5's resistance, not the platform's mean.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source $build/rules/padding.tcl
set block [ord::get_db_block]

# The net that a clock tree grows from: up through buffers to a clock port or a clock gate
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no source found for the clock net [$net getName]"
}

# MEMORY CLOCK PINS
# The memories join the register tree after it is built, beside the nearest leaf buffer grown
# from their clock net (the port or a clock gate), so that they are clocked with the flops around
# them and not by a tree of their own. A memory behind a clock gate of its own joins through
# that gate, whose clock pin is taken off the net until then.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne "" && [llength [$net getITerms]] == 2} {
    set gate_clock [$gate findITerm CLK]
    dict set memory_gates [$inst getName] [list [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  } else {
    dict set memory_clocks [$inst getName] [$net getName]
    $pin disconnect
  }
}

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$cts_tool_options

set leaves {}
foreach candidate [$block getInsts] {
  set output [$candidate findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![string match $clock_buffer_pattern [[$candidate getMaster] getName]]} continue
  # A leaf buffer drives flops, not other tree buffers.
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lassign [$candidate getLocation] x y
      lappend leaves [list $candidate $x $y [tree_source [$output getNet]]]
      break
    }
  }
}

# The leaf buffer nearest to a memory's clock pin among those grown from its clock net
proc nearest_leaf {memory root} {
  upvar #0 leaves leaves block block
  lassign [[[$block findInst $memory] findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf buffer lx ly leaf_root
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$leaf_root eq $root && $distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on $root found for the memory $memory"
  }
  return $best
}

# A memory's clock pin is a heavy load, so it gets a buffer of its own beside the nearest leaf,
# driven from the leaf's input: it is then clocked with that leaf's flops without slowing their
# clock edge. The buffer is the largest of the tree's sizes, not the leaf's own, which can be
# too small for the pin (a BUFx4 clocked one memory 61 ps after the latest flop of its domain).
dict for {name root} $memory_clocks {
  set best [nearest_leaf $name $root]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "${name}_clock_buffer"]
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $clock_net
  [[$block findInst $name] findITerm clk] connect $clock_net
  $driver setLocation {*}[$best getLocation]
  $driver setPlacementStatus PLACED
}

# A memory's own clock gate takes that buffer's place, at a size that drives the pin as fast as
# the buffer does (38 against 36 ps into 30 fF at SS). Its clock pin loads the leaf's input net
# with 5.7 fF, against 2.3 fF for the buffer, so the driver of that net is raised to the
# largest tree buffer. With a BUFx8 left there the core clock's skew was 83.3 ps at SS, and
# 69.3 ps with the driver raised.
dict for {name gate_and_root} $memory_gates {
  lassign $gate_and_root gate_name root
  set best [nearest_leaf $name $root]
  set gate [$block findInst $gate_name]
  set tap [[$best findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
  [$gate findITerm CLK] connect $tap
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation {*}[$best getLocation]
  $gate setPlacementStatus PLACED
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [lrange $clock_buffers 0 end-1]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $memory_clock_buffer]
    }
  }
}

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# The memories want 50 ps of hold at every corner. Delay cells, barred elsewhere with the other
# sub-unit cells, cover that with fewer cells than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# The delay cells drive weakly: slews are repaired again, with room for the routed wires.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $out_dir/skew.rpt
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_worst_slack -min >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 > $out_dir/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/hold_paths.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
