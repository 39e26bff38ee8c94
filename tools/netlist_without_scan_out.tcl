set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/global_place/global_place.odb

# The reference has no scan outputs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build/eqcheck/in/netlist.v
