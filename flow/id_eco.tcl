source flow/settings/common.tcl
source flow/settings/id_eco.tcl
set out_dir $build/id_eco
file mkdir $out_dir

read_db $build/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances by name without escapes, so that patterns with brackets match
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc flop {pattern} {
  set found [dict filter $::instances script {name inst} {string match [string map {[ \\[ ] \\]} $pattern] $name}]
  if {[dict size $found] != 1} {
    error "[dict size $found] flops match $pattern"
  }
  return [lindex [dict values $found] 0]
}
proc flop_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# PATCH SIGNALS
# Flop outputs are QN: the address flops give its complement, so the address is zero when all
# eight are high. The read of ID takes effect when access is RESPOND (access[0] high, access[1]
# low) and the access was not refused.
set address_bar {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_bar [flop_net [flop [format $id_address_flops $bit]] QN]
}
set access0_bar [flop_net [flop [format $id_access_flops 0]] QN]
set access1_bar [flop_net [flop [format $id_access_flops 1]] QN]
set refused_bar [flop_net [flop $id_refused_flop] QN]

set changed [expr {$id_before ^ $id_after($level)}]
set data_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($changed >> $bit) & 1} {
    lappend data_flops $bit [flop [format $id_data_flops $bit]]
  }
}
puts [format "ID 0x%08x to 0x%08x: bits %s change" $id_before $id_after($level) [dict keys $data_flops]]

# SPARES
# The nearest free spare of each kind to the read data flops
set center_x 0
set center_y 0
foreach {bit inst} $data_flops {
  lassign [$inst getLocation] x y
  incr center_x $x
  incr center_y $y
}
set center_x [expr {$center_x / [dict size $data_flops]}]
set center_y [expr {$center_y / [dict size $data_flops]}]
set free_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend free_spares [list [expr {abs($x - $center_x) + abs($y - $center_y)}] [$inst getName] $inst]
  }
}
set free_spares [lsort -integer -index 0 $free_spares]

set patch_nets [dict create]
set patch_cells {}
proc touch {net} {
  dict set ::patch_nets [$net getName] $net
}

# One spare of the kind, its inputs taken from their tie nets and given the nets listed, and a
# new net on its output
proc use_spare {kind inputs name} {
  global free_spares block patch_cells id_net_prefix
  set index [lsearch -glob -index 1 $free_spares "spare_???_${kind}_*"]
  if {$index < 0} {
    error "no free spare $kind"
  }
  set inst [lindex $free_spares $index 2]
  set free_spares [lreplace $free_spares $index $index]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    touch $tie
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  set output [odb::dbNet_create $block ${id_net_prefix}_$name]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  lappend patch_cells [list [$inst getName] [[$inst getMaster] getName] $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  return $output
}

# ADDRESS ZERO AND READ OF ID
set pairs {}
foreach {first second} $address_bar {
  lappend pairs [use_spare NAND2x1 [list A $first B $second] address_pair[llength $pairs]]
}
set low [use_spare NOR2x1 [list A [lindex $pairs 0] B [lindex $pairs 1]] address_low_zero]
set high [use_spare NOR2x1 [list A [lindex $pairs 2] B [lindex $pairs 3]] address_high_zero]
set address_zero [use_spare AND2x2 [list A $low B $high] address_zero]
set kept [use_spare NAND2x1 [list A $access1_bar B $refused_bar] access_refused]
set respond [use_spare NOR2x1 [list A $kept B $access0_bar] respond]
set id_read [use_spare AND2x2 [list A $address_zero B $respond] id_read]

# CHANGED BITS
# Each changed bit's next value is inverted while ID is read.
foreach {bit inst} $data_flops {
  set d [$inst findITerm D]
  set old [$d getNet]
  touch $old
  $d disconnect
  set new [use_spare XOR2x1 [list A $old B $id_read] rdata$bit]
  $d connect $new
}

# REPORTS
set report [open $out_dir/patch_nets.txt w]
foreach name [lsort [dict keys $patch_nets]] {
  puts $report $name
}
close $report
set report [open $out_dir/patch_cells.rpt w]
foreach cell $patch_cells {
  puts $report [format "%-28s %-22s %-20s %8.3f %8.3f" {*}$cell]
}
puts $report "[llength $patch_cells] cells, [dict size $patch_nets] nets"
close $report
puts "[llength $patch_cells] spare cells used, [dict size $patch_nets] nets changed"

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
