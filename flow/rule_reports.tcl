source flow/settings/common.tcl
source flow/settings/rules.tcl
set stage [expr {[info exists ::env(RULES_STAGE)] ? $::env(RULES_STAGE) : "eco"}]
set out_dir $build/$stage
read_db $out_dir/$stage.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

# Shapes of a net's routed wire as {layer isVia xMin yMin xMax yMax}; a via gives its pad on
# each of its metal layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] 1 [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
                                                [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# RESERVED TRACKS
# Wires, vias and pins of every net, supplies included, on M6 and M7 that lie on a reserved track
# or closer to it than the layer's spacing
set report [open $out_dir/rule_reserved_tracks.rpt w]
set reserved_total 0
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set centers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend centers [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centers [lsort -integer $centers]
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            foreach via_box [$shape getViaBoxes] {
              if {[$via_box getTechLayer] eq $layer} {
                lappend boxes [list [$net getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
              }
            }
          } elseif {[$shape getTechLayer] eq $layer} {
            lappend boxes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape shape_layer via x1 y1 x2 y2
      if {$shape_layer eq $layer_name} {
        lappend boxes [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set count 0
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    set low [expr {$horizontal ? $y1 : $x1}]
    set high [expr {$horizontal ? $y2 : $x2}]
    set index [lsearch -integer -sorted -bisect $centers [expr {$high + $margin - 1}]]
    if {$index >= 0 && [lindex $centers $index] > $low - $margin} {
      if {$count < 100} {
        puts $report "$layer_name $name $x1 $y1 $x2 $y2"
      }
      incr count
    }
  }
  puts $report "$layer_name: [llength $centers] reserved tracks, [llength $boxes] shapes, $count on or beside a reserved track"
  incr reserved_total $count
}
puts $report "violations $reserved_total"
close $report

# CLOCK TRUNKS
# Clock nets that drive no register clock pin directly, from the root to the last buffer before
# the registers: wire off the trunk layers, other than the short pieces that reach a pin.
set report [open $out_dir/rule_clock_trunks.rpt w]
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {round($clock_pin_reach * $dbu)}]
set trunk_total 0
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {($pin_name eq "CLK" && [string match *DFF* [$master getName]]) || ($pin_name eq "CLK" && [string match SDF* [$master getName]])
        || ($pin_name eq "clk" && [$master isBlock])} {
      set leaf 1
    }
  }
  if {$leaf} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  incr trunk_nets
  foreach shape [wire_shapes $net] {
    lassign $shape layer_name via x1 y1 x2 y2
    if {$via || $layer_name in $clock_trunk_layers} continue
    set near 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 > $px1 - $pin_reach && $x2 < $px2 + $pin_reach && $y1 > $py1 - $pin_reach && $y2 < $py2 + $pin_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      if {$trunk_total < 100} {
        puts $report "[$net getName] $layer_name $x1 $y1 $x2 $y2"
      }
      incr trunk_total
    }
  }
}
puts $report "$trunk_nets trunk nets"
puts $report "violations $trunk_total"
close $report

# PADDING
# Each padded cell keeps its sites of padding free of other cells on both sides in its row.
# Fill cells are not counted, since they only fill gaps.
source $build/rules/padding.tcl
set padded_masters {}
set file [open $build/rules/padding.tcl]
regexp {\-masters \{([^\}]*)\}} [read $file] -> padded_masters
close $file
set report [open $out_dir/rule_padding.rpt w]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] [expr {[$master getName] in $padded_masters}] [$inst getName]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$padding_sites * $site_width}]
set padded_count 0
set padding_total 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x1 x2 padded name
    if {$padded} {
      incr padded_count
    }
    if {$index + 1 < [llength $cells]} {
      lassign [lindex $cells [expr {$index + 1}]] next_x1 next_x2 next_padded next_name
      set needed [expr {($padded || $next_padded) ? $pad : 0}]
      if {$next_x1 - $x2 < $needed} {
        if {$padding_total < 100} {
          puts $report "$name $next_name gap [expr {double($next_x1 - $x2) / $dbu}] um"
        }
        incr padding_total
      }
    }
  }
}
puts $report "$padded_count padded cells"
puts $report "violations $padding_total"
close $report

puts "reserved tracks $reserved_total, clock trunks $trunk_total, padding $padding_total"
