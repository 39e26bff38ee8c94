set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db [expr {[info exists ::env(EQUIVALENCE_DB)] ? $::env(EQUIVALENCE_DB) : "$build/global_place/global_place.odb"}]

# The reference has no scan outputs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Cells with no logic (taps, fill) are left out.
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} \
  [expr {[info exists ::env(EQUIVALENCE_NETLIST)] ? $::env(EQUIVALENCE_NETLIST) : "$build/eqcheck/in/netlist.v"}]
