source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
set out_dir $build/global_place
file mkdir $out_dir

read_db $build/scan/scan.odb
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_sdc $flow_sdc
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source $build/rules/padding.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCHING
# Each domain's flops are cut into as many vertical stripes of equal count as the domain has
# chains, west to east, and each stripe is walked in a snake from south to north.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $source]} {
    error "scan flop [$inst getName] has no clock port behind it ($source)"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $inst $x $y]
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]
set chain_file [open $out_dir/scan_chains.txt w]
set link_buffer [$db findMaster $scan_out_buffer]
dict for {clock chains} $scan_chains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $chains]
  set total [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [lindex $chains $stripe]
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set walk {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set order [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $walk]] {lindex $entry 0}]

    # A chain must not end on a synchronizer's first stage.
    while {[string match $synchronizer_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The chain's end drives its port through a buffer, in place of the tie in the netlist.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $link_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $chain $clock [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
  }
}
close $chain_file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
# Every endpoint is constrained and both supplies reach every cell.
with_output_to_variable setup_issues {check_setup -verbose}
set report [open $out_dir/check_setup.rpt w]
puts $report $setup_issues
close $report
if {[string trim $setup_issues] ne ""} {
  error "timing setup is not clean, see $out_dir/check_setup.rpt"
}
check_power_grid -net VDD -floorplanning -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/VSS.rpt
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unsupplied
    }
  }
}
if {$unsupplied} {
  error "$unsupplied supply pins are unconnected"
}

estimate_parasitics -placement
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
