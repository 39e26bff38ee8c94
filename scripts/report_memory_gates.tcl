source flow/settings/common.tcl
source flow/settings/views.tcl
# Each memory's own clock gate on the routed block at one corner (GATE_CORNER slow or fast): its
# cell, the tree's buffers between it and the memory, its place against the memory's clock pin,
# the clock arrival at the gate and at the pin, and the slack of the gating check on its enable
# in the functional mode.
set corner $::env(GATE_CORNER)
set out_dir $checks_dir/skew
file mkdir $out_dir

read_db $final_dir/final.odb
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
set spef $out_dir/gates_$corner_tag($corner).spef
write_spef $spef
read_spef $spef
file delete $spef

# Rising-edge arrival at a pin, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [format %.1f [expr {($early + $late) / 2}]]
  }
  error "no arrival of clk_core at [get_full_name $pin]"
}

# Worst slack of the checks that end at a pin
proc check_slack {pin kind} {
  set path [find_timing_paths -to $pin -path_delay $kind]
  if {$path eq ""} {
    error "no $kind check at [get_full_name $pin]"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/memory_gates_$corner_tag($corner).rpt w]
puts $report [format "%-44s %-20s %7s %8s %8s %8s %8s %8s" memory gate buffers distance gate_clk memory_clk setup hold]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # Up from the clock pin through buffers that drive nothing else, to a clock gate
  set clock_net [[$inst findITerm clk] getNet]
  set gate ""
  set buffers 0
  while {$gate eq "" && [llength [$clock_net getITerms]] == 2} {
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    } elseif {[$driver findITerm A] ne "NULL"} {
      set clock_net [[$driver findITerm A] getNet]
      incr buffers
    } else {
      break
    }
  }
  if {$gate eq ""} continue
  incr gates
  lassign [[$inst findITerm clk] getAvgXY] found px py
  lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
  set distance [format %.1f [expr {(abs($px - $gx) + abs($py - $gy)) / double($dbu)}]]
  set name [$gate getName]
  puts $report [format "%-44s %-20s %7s %8s %8s %8s %8s %8s" [string map {\\ {}} [$inst getName]] [[$gate getMaster] getName] $buffers $distance \
    [arrival [get_pins $name/CLK]] [arrival [get_pins [$inst getName]/clk]] \
    [check_slack [get_pins $name/ENA] max] [check_slack [get_pins $name/ENA] min]]
}
puts $report "buffers between gate and memory; distance in um from the gate's output to the memory's clock pin; arrivals and slacks in ps at $corner_tag($corner)"
close $report
if {$gates != 9} {
  error "$gates memories behind a clock gate of their own, 9 expected"
}
puts "memory gates at $corner_tag($corner): $gates, report in $out_dir/memory_gates_$corner_tag($corner).rpt"
