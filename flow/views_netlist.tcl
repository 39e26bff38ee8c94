source flow/settings/common.tcl
source flow/settings/views.tcl
set out_dir $handoff_dir
file mkdir $out_dir

read_db $final_dir/final.odb
set block [ord::get_db_block]

# Physical-only cells: taps, fill and decap, which have no function
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set kind logic
  foreach pattern $physical_only_cells {
    if {[string match $pattern $name]} {
      set kind physical
      if {$name ni $physical} {
        lappend physical $name
      }
    }
  }
  dict incr counts $kind
}

# The logical netlist for timing and simulation, and the full one with supply connections for
# the chip's layout-versus-schematic
write_verilog -remove_cells $physical $out_dir/$top.v
write_verilog -include_pwr_gnd $out_dir/${top}_physical.v

set report [open $handoff_run/netlist.rpt w]
puts $report "instances [dict get $counts logic] logic [dict get $counts physical] physical"
set supply 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply
  }
}
puts $report "ports [expr {[llength [$block getBTerms]] - $supply}] signal $supply supply"
close $report
