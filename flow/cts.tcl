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
# them and not by a tree of their own.
#
# A memory behind a clock gate of its own stays on its gate, and the gate goes into the tree as
# one of its sinks. The gate stands beside the memory's clock pin, just outside the halo, and
# the tree builder gives the gated net a buffer of its own there and balances the gate's
# latency against the flops'. Joined after the tree beside the nearest leaf instead, the gate
# drove up to 120 um of wire to a far memory, which then took the core clock up to 60 ps after
# the latest flop.
set memory_clocks {}
set gap [expr {round($memory_gate_gap * [$block getDbUnitsPerMicron])}]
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
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    dict set memory_clocks [$inst getName] [$net getName]
    $pin disconnect
    continue
  }

  # Beside the pin, on the macro edge that the pin lies on
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] \
    [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
    [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]]
  $gate setLocation {*}[lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  $gate setPlacementStatus PLACED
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

# A memory's clock pin is a heavy load, so it gets a buffer of its own beside the nearest leaf,
# driven from the leaf's input: it is then clocked with that leaf's flops without slowing their
# clock edge. The buffer is the largest of the tree's sizes, not the leaf's own, which can be
# too small for the pin (a BUFx4 clocked one memory 61 ps after the latest flop of its domain).
dict for {name root} $memory_clocks {
  set memory [$block findInst $name]
  set pin [$memory findITerm clk]
  lassign [$pin getAvgXY] found x y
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
    error "no leaf buffer on $root found for the memory $name"
  }
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "${name}_clock_buffer"]
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $clock_net
  $pin connect $clock_net
  $driver setLocation {*}[$best getLocation]
  $driver setPlacementStatus PLACED
}

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
# Repair prices the trunks on the layers that they will be routed on.
source flow/clock_trunks.tcl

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
