source flow/settings/common.tcl
source flow/settings/id_eco.tcl
set out_dir $build/id_eco

# A scratch session from the patched DEF. Every net outside the patch becomes special wiring with
# its routed shapes, so that the router sees it as fixed metal and cannot move it; the patch's
# nets lose their wires and are routed alone. Only their routing is taken from this session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/patched.def
set block [ord::get_db_block]

set patch_nets {}
set file [open $out_dir/patch_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the patched DEF"
  }
  lappend patch_nets $net
}
close $file

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$net in $patch_nets} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$held nets held as special wiring, [llength $patch_nets] patch nets to route"

# SPACING
# A patch wire at the minimum spacing beside a clock wire adds coupling to it and moves the
# clock's arrival at every register below it (half a picosecond through a trunk in the first
# trial). The patch's nets are routed with id_patch_spacing times the layers' spacing from every
# other shape. The rule is only for this session: the spliced nets are legal by the default rules.
create_ndr -name id_patch_spacing -spacing *$id_patch_spacing
foreach net $patch_nets {
  assign_ndr -ndr id_patch_spacing -net [$net getName]
}

# ROUTE THE PATCH
set_routing_layers -signal $id_signal_layers
global_route -verbose
detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter 64
write_def $out_dir/scratch.def
