source flow/settings/common.tcl
source flow/settings/views.tcl
# The netlists of the hand-off read back and link against the kit's cells and the memories, with
# as many instances as the routed block has (VIEW_NETLIST logical or physical, one per session).
# HANDOFF names another folder of views.
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$build/handoff"}]
set kind $::env(VIEW_NETLIST)
set netlist_file [dict get {logical "" physical _physical} $kind]
set netlist_file $handoff/$top$netlist_file.v

set file [open $build/handoff_run/netlist.rpt]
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
if {[llength $failures]} {
  error "netlist $kind: [join $failures {; }]"
}
puts "netlist $kind: pass"
