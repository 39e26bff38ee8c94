source flow/settings/common.tcl
source flow/settings/scan.tcl
set out_dir $build/scan
file mkdir $out_dir

read_db $build/pdn/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every plain flop becomes its scan twin of the same drive and threshold (DFFHQN to SDFH, both QN
# only), with the scan enable on scan_en. The scan inputs are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain scan} $scan_pairs {
    if {![string match ${plain}_* $master_name]} continue
    set twin [$db findMaster [string map [list $plain $scan] $master_name]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "swapped $swapped flops to scan flops"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out_dir/scan.odb
