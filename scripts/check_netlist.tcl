source flow/settings/common.tcl
source flow/settings/views.tcl
# The netlists of the hand-off read back and link against the kit's cells and the memories, with
# as many instances as the routed block has (VIEW_NETLIST logical or physical, one per session).
# The logical one also takes one corner's parasitics (VIEW_SPEF ss, tt or ff) and the
# constraints of both modes. HANDOFF names another folder of views.
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$handoff_dir"}]
set kind $::env(VIEW_NETLIST)
set netlist_file [dict get {logical "" physical _physical} $kind]
set netlist_file $handoff/$top$netlist_file.v

set file [open $handoff_run/netlist.rpt]
set text [read $file]
close $file
regexp {instances (\d+) logic (\d+) physical} $text -> logic physical
regexp {ports (\d+) signal (\d+) supply} $text -> signal_ports supply_ports
set expected [expr {$kind eq "logical" ? $logic : $logic + $physical}]
set expected_ports [expr {$kind eq "logical" ? $signal_ports : $signal_ports + $supply_ports}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
puts "netlist $kind: $netlist_file, $instances instances (routed block $expected), $ports ports (routed block $expected_ports)"
set failures {}
if {$instances != $expected} {
  lappend failures "$instances instances, the routed block has $expected"
}
if {$ports != $expected_ports} {
  lappend failures "$ports ports, the routed block has $expected_ports"
}
if {$kind eq "logical" && [llength [get_cells -quiet -filter "ref_name =~ FILLER*"]]} {
  lappend failures "the logical netlist holds fill cells"
}

# PARASITICS
# The corner's extraction annotates every net of the logical netlist that has a load. Drivers
# without one, such as the unused carry outputs of adders, have no wire.
if {$kind eq "logical"} {
  set tag $::env(VIEW_SPEF)
  set spef $handoff/spef/${top}_$tag.spef
  if {![file exists $spef]} {
    error "missing $spef"
  }
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "$tag parasitics: annotation report not read"
  }
  set missing {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  puts "parasitics $tag: $spef, [expr {$unannotated - [llength $missing]}] drivers without a load, [llength $missing] loaded nets unannotated, $partial partly annotated"
  if {[llength $missing] || $partial} {
    lappend failures "$tag parasitics leave [llength $missing] loaded nets unannotated and $partial partly annotated, such as [lindex $missing 0]"
  }
}

# CONSTRAINTS BY MODE
# Each mode's file reads on the logical netlist (a name it doesn't find is a warning of the timer,
# which make looks for in this log) and sets the three clocks at the periods of the committed
# mode. The functional mode holds scan_en at 0, as the interface gives.
if {$kind eq "logical"} {
  foreach mode {func shift} {
    set sdc $handoff/sdc/${top}_$mode.sdc
    if {![file exists $sdc]} {
      lappend failures "missing $sdc"
      continue
    }
    read_sdc $sdc
    set file [open constraints/$mode.sdc]
    set committed [read $file]
    close $file
    set file [open $sdc]
    set written [read $file]
    close $file
    foreach {clock variable} {clk_core core_period clk_lane lane_period clk_ring ring_period} {
      if {![regexp "set $variable (\[0-9.\]+)" $committed -> period]} {
        lappend failures "no $variable in constraints/$mode.sdc"
        continue
      }
      set clocks [get_clocks -quiet $clock]
      set written_period [expr {[llength $clocks] ? [get_property $clocks period] : "none"}]
      puts "constraints $mode: $clock period $written_period, committed $period"
      if {$written_period eq "none" || abs($written_period - $period) > 0.001} {
        lappend failures "$mode constraints give $clock a period of $written_period, the committed mode $period"
      }
    }
    if {[llength [all_clocks]] != 3} {
      lappend failures "$mode constraints define [llength [all_clocks]] clocks"
    }
    set held [regexp {set_case_analysis 0 \[get_ports \{?scan_en\}?\]} $written]
    if {$mode eq "func" && !$held} {
      lappend failures "func constraints do not hold scan_en at 0"
    }
  }
}

if {[llength $failures]} {
  error "netlist $kind: [join $failures {; }]"
}
puts "netlist $kind: pass"
