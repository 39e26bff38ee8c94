source flow/settings/common.tcl
source flow/settings/rules.tcl
set out_dir $build/handoff
file mkdir $out_dir

read_db $build/final/final.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef $out_dir/abstract_bloated.lef

# RESERVED TRACKS
# The abstract closes M6 and M7 over the whole block, reserved tracks included. The chip routes
# its lane buses on those tracks, so each layer's obstruction is written again as the die less a
# band around every reserved track. The band reaches the layer's spacing beyond the wire on each
# side, which is how far the block's own metal keeps from the track.
proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

set obstructions {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set centers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lappend centers [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  }
  if {![llength $centers]} {
    error "no reserved tracks found on $layer_name"
  }
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set rects {}
  foreach center [lsort -integer $centers] {
    set band_low [expr {$center - $reach}]
    if {$band_low > $low} {
      lappend rects [list $low $band_low]
    }
    set low [expr {$center + $reach}]
  }
  if {$low < $high} {
    lappend rects [list $low $high]
  }
  set lines [list "    LAYER $layer_name ;"]
  foreach rect $rects {
    lassign $rect from to
    if {$horizontal} {
      lappend lines "     RECT  [um [$die xMin]] [um $from] [um [$die xMax]] [um $to] ;"
    } else {
      lappend lines "     RECT  [um $from] [um [$die yMin]] [um $to] [um [$die yMax]] ;"
    }
  }
  dict set obstructions $layer_name $lines
  puts "$layer_name: [llength $centers] reserved tracks left open"
}

# The obstruction section, with the written M6 and M7 layers replaced
set file [open $out_dir/abstract_bloated.lef]
set text [split [read $file] "\n"]
close $file
set lines {}
set in_obs 0
set skip 0
foreach line $text {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
    lappend lines $line
    continue
  }
  if {$in_obs && [regexp {^  END} $line]} {
    dict for {layer_name layer_lines} $obstructions {
      lappend lines {*}$layer_lines
    }
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
    set skip [dict exists $obstructions $layer_name]
  }
  if {!$skip} {
    lappend lines $line
  }
}
set file [open $out_dir/$top.lef w]
puts -nonewline $file [join $lines "\n"]
close $file
file delete $out_dir/abstract_bloated.lef
