source flow/settings/common.tcl
source flow/settings/rules.tcl
source flow/settings/views.tcl
set out_dir $handoff_dir
file mkdir $out_dir

read_db $final_dir/final.odb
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

# CLOSED LAYERS
# The abstract obstructs M1 to M5 only where the block has metal, which would let the chip route
# through the gaps over the block. Each is written again as the whole die, less a hole at every
# pin of the layer that reaches the layer's spacing around it, so that the chip's wire can meet
# the pin from outside the block.
foreach layer_name $closed_layers {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set holes {west {} east {} south {} north {}}
  set depth {west 0 east 0 south 0 north 0}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set reach [expr {[$box xMax] - [$die xMin]}]
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set reach [expr {[$die xMax] - [$box xMin]}]
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set reach [expr {[$box yMax] - [$die yMin]}]
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set reach [expr {[$die yMax] - [$box yMin]}]
        } else {
          error "pin [$bterm getName] on $layer_name is not on the die edge"
        }
        if {$edge in {west east}} {
          dict lappend holes $edge [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
          dict lappend holes $edge [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
        dict set depth $edge [expr {max([dict get $depth $edge], $reach + $spacing)}]
      }
    }
  }
  set x1 [expr {[$die xMin] + [dict get $depth west]}]
  set x2 [expr {[$die xMax] - [dict get $depth east]}]
  set y1 [expr {[$die yMin] + [dict get $depth south]}]
  set y2 [expr {[$die yMax] - [dict get $depth north]}]
  set rects [list [list $x1 $y1 $x2 $y2]]

  # Strips along the edges with pins, cut at each hole
  foreach {edge low high} [list west [$die yMin] [$die yMax] east [$die yMin] [$die yMax] \
                                south $x1 $x2 north $x1 $x2] {
    if {![dict get $depth $edge]} continue
    set spans {}
    set from $low
    foreach hole [lsort -integer -index 0 [dict get $holes $edge]] {
      lassign $hole hole_low hole_high
      if {$hole_low > $from} {
        lappend spans [list $from [expr {min($hole_low, $high)}]]
      }
      set from [expr {max($from, $hole_high)}]
    }
    if {$from < $high} {
      lappend spans [list $from $high]
    }
    foreach span $spans {
      lassign $span a b
      switch $edge {
        west {lappend rects [list [$die xMin] $a $x1 $b]}
        east {lappend rects [list $x2 $a [$die xMax] $b]}
        south {lappend rects [list $a [$die yMin] $b $y1]}
        north {lappend rects [list $a $y2 $b [$die yMax]]}
      }
    }
  }
  set lines [list "    LAYER $layer_name ;"]
  foreach rect $rects {
    lassign $rect a b c d
    lappend lines "     RECT  [um $a] [um $b] [um $c] [um $d] ;"
  }
  dict set obstructions $layer_name $lines
  puts "$layer_name: closed over the die but for [llength [concat {*}[dict values $holes]]] pin holes"
}

# The obstruction section, with the written layers replaced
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
