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
